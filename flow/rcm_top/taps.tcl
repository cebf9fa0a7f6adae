source $::env(TOP_FLOW)/open.tcl
open_stage 2_4_pdn

# signoff allows 30 um from any cell to a tap, so 25 um leaves room for legalization
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

global_connect
save_stage 2_5_taps
