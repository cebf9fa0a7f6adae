rcm_port round 3 to a first detailed route
==========================================

The partition RTL of commit e394095 (queue successor prefetch, staged queue
appends, clock gate enables and the drain's flush from registers, the
bundler's free one edge later) was taken from synthesis through the flow of
commits 0678e61 and d82a4ab: floorplan with the macros in four end groups,
placement, clock tree, global route and a detailed route. The run is
``build/rcm_port``, on eight threads up to global routing. Timing is read in
mode ``flow`` with 5% OCV, setup at the slow corner and hold at the fast one
unless a row says otherwise. The register files have a typical view only, so
every figure is an estimate.

Detailed routing did not finish, so there is no routed database, GDS or
sign-off run of the partition from this run. The round 3 RTL was then taken
off main for a while, because the top's mutant check drew 30 mutants of it
and the top bench caught 25, one fewer than the 26 required. The survivors lay
in the partition's write queue rank select, bank choice and queue refill, one
clock gate's clock pin and one crossbar order count. It returned once the top
bench drove bursts of four-header beats split over banks; the top then caught
28 of 30 drawn mutants and 18 of 20 in control logic.

.. image:: rcm_port_round3.png

The picture is the router's congestion map after global routing, cut to the
die by ``scripts/crop_picture.py``.

Results
-------

================================  =================  =================
Figure                            rcm_port_route     this run
================================  =================  =================
cells after synthesis             133,277            129,707
flops                             15,587             15,804
WNS after detailed placement      -449.9             -249.1
cells after placement             143,489            139,665
WNS after tree and repair         -561.4             -350.6
hold after repair, fast           -44.0              -74.7
hold buffers (RSZ-0060 at 5%)     7,605              7,413
cells after the tree              155,213            151,205
WNS at global route               -570.4             -323.2
hold at global route, fast        -40.0              -61.6
global route overflow             74,855             48,029
SLVT share after the tree         17.6%              16.2%
================================  =================  =================

The router's first result, with no rip-up round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647737        375772           58.01%             5 /  1 / 67
   M3             1581599       1205620           76.23%             0 /  8 / 37389
   M4             1045853        491213           46.97%             5 /  1 / 310
   M5             1180571        756033           64.04%             0 /  5 / 10234
   M6              796860        124713           15.65%             3 /  1 / 29
   Total          5252620       2953351           56.23%            13 / 16 / 48029

Timing
------

After the tree the worst endpoints are the clock gate enables of the output
slots, which ``data_ready`` reaches from the north edge late in the cycle
while the gates are clocked about 300 ps before their flops (-514.6 ps), and
the register handshake inputs (-452.3 ps). The handshake figure was an error
of the constraints: the zero input delay carried the mean clock arrival of
the tree, which ``-ignore_clock_latency`` does not take off. The constraints
now give those ports a plain clock (commit ec7f841). The detailed route stage
read the corrected file, and the stages before it did not.

At global route the worst path is the allocation loop, from the room flags of
one bank's write queue through the bank choice to the slot registers of
another bank (31 levels):

.. code-block:: text

   -323.2 31 g_bank[3].u_write_queue.room_above[2]$_SDFF_PN1_/QN
             g_bank[1].u_write_queue.g_slot[2].held_msg[71]$_DFF_P_/D

The flops' clock arrives between 248.1 and about 580 ps and the register files'
at 668.8 ps, so the register tree spreads about 330 ps against the 100 ps of
the specification, and most hold buffers sit on the register file inputs.
Copies of the wide clock gates were tried on this placement and not adopted
(run record "rcm_port clock gate copies before the tree").

Detailed route
--------------

The first attempt allowed four rounds on eight threads. Pin access took
13 min 28 s, and the first round had reached 40% after 29 min 43 s at
33.4 GB, so four rounds could not end in the working window, and the run was
stopped. The round count is now 1 and antenna repair is off
(``flow/rcm_port/config.mk``).

The second attempt ran one round on ten threads, with the top's clock tree
stage beside it. It had 81,207 violations at 60% and reached 70% after
53 min 25 s at 39.3 GB. The kernel then stopped it for want of memory:

.. code-block:: text

   Out of memory: Killed process 9889 (openroad.bin) total-vm:46201400kB,
   anon-rss:44871908kB

The 47 GB machine cannot hold this route beside another stage. The memory and
the violations follow the overflow of M3 and M5 over the queue and write
queue logic, which is spread over the middle of the partition.

Next
----

Round 3 took 200 ps off the placed slack and a third off the overflow, but
the partition still needs more vertical wire than M3 and M5 offer over the
core at 52% starting utilization. The netlist must become smaller before a
route can finish (review rows A8 and A9). The ``data_ready`` gate enables
need a register or a later gate clock, and the allocation loop stays the
worst internal path.

Not run
-------

Detailed routing to the end, fill, extraction, the GDS, the routed views and
``signoff run signoff/rcm_port.toml``. ``scripts/check_floorplan.tcl`` and the
scan shift simulation were not run on this build; CI runs them on its own
placement of the same flow.
