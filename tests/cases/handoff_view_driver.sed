# keeps the driving cells in the SDC of the top's timing views
s/!\[info exists ::env(TOP_VIEW)\]/1/
