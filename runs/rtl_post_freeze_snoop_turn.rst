Queue unit: waiting queues take the table read within a bounded time
=====================================================================

The parked snoop queues of 6d4845f (run record "Queue unit: parked snoop
queues in place of GOs ahead of snoops") left two faults. A parked queue took
the read only in a cycle without a restart, and queues that drain in turn
restart in almost every cycle, so a snoop whose earlier GOs had drained could
wait for as long as other queues kept a backlog. And a parked queue that took
the read from the H2D Rsp queue kept it after its drain while its next head
waited for the next GO, so that GO restarted the H2D Rsp queue and nothing
drained in the cycle that its new head waited.

Tests
-----

``rcm_top_tb +test=snoop_turn`` gives port 0 32 credits on the snoop and GO
queues of context 0 and on four M2S Req queues, sends one snoop and one GO in
eight headers with the rest M2S Req at a flit every four cycles, and stops
every slice four times for 40 to 120 cycles. It fails when a snoop waits more
than 64 cycles from the latest of its last earlier GO, the snoop ahead of it,
its own beat and the end of the last stop. The workload run of ``rcm_top_tb``
now sends H2D Req, H2D Rsp and M2S Req in equal parts on port 5 in place of
its second uniform mix, and fails when port 4 (snoops and GOs) or port 5
carries less than 0.9995 headers a cycle.

================================  ==================  ==================
Figure                            6d4845f             this change
================================  ==================  ==================
``snoop_turn_flit_4``, seeds 1-3  2946, 3143, 2303    14, 15, 15
``snoop_turn`` at the link rate   114, 58, 59         14, 14, 13
top port 4, snoops and GOs        0.9989              0.9998
top port 5, three in equal parts  0.9993              0.9999
one port, 24,000 cycles, three    0.9985 to 0.9992    0.9998 to 0.9999
one port, 24,000 cycles, snoop    0.9991 to 0.9992    0.9997 to 0.9998
partition, snoops and GOs         4.004               4.000
partition worst drain latency     201                 41
top ``flit_cycles``               4.014               4.014
top ``random_gbps``               530.1               529.4
================================  ==================  ==================

The one-port rows come from a trial run of 24,000 cycles after 2,000 (seeds 1
to 3), which the bench keeps as a 12,000-cycle check in the workload run. The
snoop wait at the link rate is not among the registered runs. Port 0's single
M2S Req queue sets ``flit_cycles`` in both columns.

Cause and fix
-------------

Every queue that drains without the read while it holds three or more
entries needs one read before its head may drain again. Parked queues and
queues that restart compete for the single read, and the old order gave the
restart every cycle. In 24,000 cycles of a three-way stream in the partition
bench (seed 1), 22 cycles drained nothing while messages were held. In each
of the ten of them that were read, a parked snoop queue had taken the read a
few cycles earlier, drained with it, and kept it with its next head unmarked
while the H2D Rsp queue restarted:

::

  81849 neSne............ d=1          PARK
  81850 n.Sne............ d=2          PARK
  81851 n.Nne............ d=4 RST      PARK
  81852 n.nnw............ d=-1          PARK

(one character a queue from 0, upper case for the queue that holds the read;
``S`` served and eligible, ``N`` served with an unmarked head, ``w`` waiting
for its successor with the read, ``d`` the queue drained.)

Three changes, with no other change to the queue unit or the drain:

- A served H2D Req queue whose head or successor waits for a GO hands the
  read to the H2D Rsp queue when that queue holds more than two entries. The
  H2D Rsp queue holds its third entry, so its next GO drains with the read.
- Waiting queues take the read in round-robin order after the last one taken,
  not lowest-numbered first.
- After four cycles in which a take was refused, takes go ahead of every
  restart but the H2D Rsp queue's until no queue waits. A queue that drains
  without the read in such a cycle waits for it like a parked queue.

Trials that did not stay:

- Takes ahead of every restart from the first cycle: the displaced queues
  cascaded, and the partition's three-way stream fell to 4.009 cycles a flit.
- Takes ahead of restarts after one refused cycle, lowest-numbered first:
  snoops and GOs at 4.05 to 4.07 cycles a flit. The read moved between the
  snoop queues and the H2D Rsp queue in every cycle, the GOs drained at most
  every second cycle, and the partner ran out of snoop credits.
- Forced takes after eight refused cycles that also displaced H2D Rsp
  restarts: ``snoop_turn`` passed, but snoops and GOs on one port read 0.9971
  to 0.9990 over three seeds. A displaced H2D Rsp queue waits for the read
  while every snoop waits for its GOs.
- The hand-back alone fixed the rates (0.9998) and left ``snoop_turn`` at
  2,946 cycles.

The read's arbiter adds 20 flops (16,276 in the partition's synthesis against
16,257). The table read's order of priority in the Glaucodot-RCM plan,
section Queue heads, review row A16 and the interface specification, section
Rate, state the new behaviour.

Mutants
-------

``signoff run --only lock,design,bench,mutants,coverage`` passed on the
first form of the change (e63e84a, below) at both levels, with two survivors
in the partition. Survivor 4 is the one listed in the
testbench's README. Survivor 104 holds the hand-back condition at 1, so the
read turns to the H2D Rsp queue whenever nothing else claims it, and every
workload stream still passes. A new last phase of ``rcm_port_tb
+test=third_entry`` holds GOs while one M2S Req queue drains and fails with
that change made by hand (0.500 headers a cycle against 0.750). The top's
draw left 92 and 101 in the same condition of port 0. A last phase of
``rcm_top_tb +test=snoop_turn`` makes the same check on port 0 (0.996 headers
a cycle, 0.500 with the condition at 1), which should catch 101. Top 92 lets
a served snoop queue whose marked head does not drain give up the read, and
no run tells it apart, so it is listed as a survivor in the testbench's
README. On f6cd078 the draws of both levels (``make ci``) leave only the
survivors that the testbench's README lists, partition 4 and top 10.

Layout
------

The first form of the hand-back (e63e84a) chose between the head's and the
successor's marks by the drain of that cycle, and did not yield while the
H2D Rsp queue drained. Its partition placed at -245.2 ps and read -334.9 ps
after its tree and global route, worst from the drain's priority mask into
the read row registers (``other_row``, 25 levels), since the hand-back sat
among the read's choices behind the drain. The present form (f6cd078) tests
both marks from registers. It also yields for a served snoop queue whose
marked head does not drain while its successor waits. The stream figures
above are from this form, and they equal those of the first at every seed
tried.

The partition of f6cd078 was built from synthesis (``make port-grt
PORT_THREADS=12``, 1 h).

=========================  ==============  ==============  ==============
Stage                      6d4845f         e63e84a         f6cd078
=========================  ==============  ==============  ==============
placed WNS, TNS            -129.6, -100.3  -245.2, -778.9  -150.2, -406.6
tree WNS, hold (FF)        -150.9, -35.7   -249.6, -70.1   -169.4, -37.2
global route WNS, hold     -154.5, -39.3   -334.9, -73.2   -228.5, -76.7
global route overflow      0, first pass   0               0, 7 rounds
flops                      16,257          16,276          16,276
=========================  ==============  ==============  ==============

(ps and ns, slow corner for setup, fast for hold, flow estimates.)

At global route the read row is no longer the worst path. The accept path
is, from the credit check (``u_credit.at_least``) through the accept fanout
into the line list and the bank write queues:

::

  -228.5 17 u_credit.at_least[47]$_SDFF_PN1_/QN u_line_list.list_entry[225]$_DFF_P_/D
  -225.1 26 u_credit.at_least[47]$_SDFF_PN1_/QN g_bank[1].u_write_queue.g_slot[3].held_msg[76]$_DFF_P_/D

Its launch clock arrives at 545.4 ps and its capture clock at 474.9 ps, so
the tree costs it 70 ps, and the accept fanout runs through five BUFx2 of
ten loads each. The change does not touch this logic, and on 6d4845f this
path was not the worst, so it moved with the placement. It was not traced
further.

.. image:: rcm_port_snoop_turn_congestion.png

The partition of f6cd078 has no detailed route. A route on 14 threads
(``make port-final PORT_THREADS=14``) left 76,346 violations after its first
round in 22 min 41 s (peak 46.7 GB, with 2 GB in swap). Its second round was
still running after 37 minutes and was stopped, since the four rounds would
not end within the time left for this record. Sign-off has not read either
layout of this change.
