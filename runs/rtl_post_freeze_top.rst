rcm_top RTL changes after the freeze
====================================

The run record "rcm_top with the crossbar relay stages, clock tree to GDS"
gives two reasons to change the top RTL after the freeze at 10b19e4: the
ring input into the clock gate of ring stage 1, and the core reset copy of
slice 2. The slice reset change is kept (commit 597f4b5). Two structures for
the ring were tried (d24e883 and d59ea35) and neither improved the ring's
paths on a clock tree, so the ring is back at the frozen RTL (587caef). The
RTL at 587caef differs from the freeze only in ``rcm_xbar_slice.sv``.

Every version went through ``make bench-top``, ``make function-rcm_top`` and
``make top-synth``. The frozen RTL, d24e883 (together with 597f4b5) and
d59ea35 were also placed and given a trial tree, described below. The build
folder has no view of the routed partition, so every run here uses the
interface stand-in of the partition, and every timing figure is an estimate.

Slice reset copies
------------------

Inside ``clk`` the worst path at global route ran from the core reset copy of
slice 2 into the slice, as that record gives it:

.. code-block:: text

   u_rst_core/gen_copy[10] to the credit counters of slice 2 (-478.3 ps)
   1,264 ps of buffered wire and logic, 47 then 36 loads

The copy fed about 250 reset flops of the slice and the relay stage nearest
to it. Each slice now has nine registers of its own: ``port_rst_n[p]`` for
the queues, H2D Rsp counts and pop registers of input p, and
``arbiter_rst_n`` for the arbitration state. They are kept apart in synthesis
and fall inside the slice's placement region. The lanes, ``ready_q`` and the
credit registers keep the slice's copy, so ``hdr<s>_valid`` and the credit
pulses enter and leave reset on the same edges as before.

The slice's inner state therefore leaves reset one edge after its inputs and
enters it one edge later. The interface specification allows this, because no
transfer at a port changes. The first write after reset reaches a queue on
the queue's first edge out of reset, and ``ready_q`` is already clear in the
extra cycle at the start, so nothing is popped. The minimum core reset of 16
cycles still holds, since its first term already counts four stages for the
partition's inner units. The specification (section Resets and modes), the
plan (section Resets) and review row A12 now say so.

Ring stage 1
------------

After the clock tree the worst top path was the ring input into the clock
gate of ring stage 1, as that record gives it:

.. code-block:: text

   worst setup path after the tree: ring_in_valid to u_ring/u_stage1/u_data_gate (-406.5 ps)
   gate clock pin 799.3 ps, ring_clk flop mean 1,049.3 ps
   the same path at global route: -524.8 ps

The gate drives all 512 data flops of the stage, and the input budget of
``ring_in_valid`` counts from the mean arrival at the ring flops, so the
enable loses the subtree below the gate.

The first structure (d24e883) split each stage's gate into 32 gates of 16
flops with the same enable. On the trial tree each gate came 87 ps ahead of
its own flops against 148 ps for the single gate, the floor that the run
record "rcm_port clock gate copies before the tree" found for small groups.
The tree builder took the 64 gates as a tree of their own and balanced it
with 44 delay buffers (3 for the single gates), so the ring flops came
157 ps later and lost more to the 5% OCV, and the enable grew from 2 to 33
loads at the end of a 730 um wire.

The second structure (d59ea35) gave stage 1 a load enable on every data flop
instead of a gate and kept the single gate of stage 2. It takes the enable to
flops of the main tree, but ``ring_in_valid`` then has 513 loads, and its
buffer tree cost 206 ps after the same 730 um of wire:

.. code-block:: text

   ring_in_valid to stage 1, trial tree
   frozen RTL    -403.4 ps  wire 438 ps, gate 247 ps ahead of the budget's clock, gate setup 104 ps
   32 gates      -387.4 ps  wire and enable 508 ps, gate 211 ps ahead, gate setup 55 ps
   load enable   -445.0 ps  wire 425 ps, enable tree 206 ps, flop 155 ps ahead, flop setup 23 ps

Neither structure helps. What is left on the frozen RTL is the wire from the
west edge to stage 1 at mid-width, about 440 ps against a budget of half the
833 ps period, with about 110 ps of OCV on a tree of 1 ns. Even the data bits
of the ring input, which meet no gate, miss by 270.9 ps on the trial tree.
This is a floorplan matter. Stage 1 must stand nearer the west edge, or the
ring needs a third stage, which would change its latency in the interface
specification. The ring is therefore left as frozen.

Synthesis
---------

``make top-synth`` on three threads. Slack is read with OpenSTA on each
synthesized netlist in mode ``flow`` at the slow corner, with ideal clocks and
no wires. The cells on a path are counted from the start register or port to
the end pin, and the fanout is the largest on the path.

===================================  ===========  ===========  ===========  ===========
Figure                               frozen RTL   d24e883      d59ea35      587caef
===================================  ===========  ===========  ===========  ===========
top cells                            115,165      115,227      116,289      115,255
top flops                            35,629       35,629       35,665       35,665
cell area (um2)                      17,591.8     17,608.0     17,665.6     17,570.9
ring stage cells                     2,056        2,118        3,193        2,056
crossbar slice cells                 104,755      104,755      104,742      104,845
``ring_in_valid`` loads              2            33           513          2
slice 2 copy to ``credit[0]``        +383.6 ps    +383.6 ps    +704.3 ps    +704.3 ps
cells and fanout on that path        6, 144       6, 144       4, 15        4, 15
slice 2 inner copies, worst path     \-           \-           +601.5 ps    +601.5 ps
worst core copy into any slice       +365.4 ps    +365.4 ps    +690.5 ps    +690.5 ps
===================================  ===========  ===========  ===========  ===========

At 587caef the top has 90 cells and 36 flops more than the frozen RTL and
20.9 um2 less area, since the buffers of the old reset tree are gone. In the
placements, the longest ``clk`` scan chain of the top grows from 932 to 933
flops. The
worst slack of every netlist is -8.8 ps. d59ea35 also holds the slice change.

Trial trees
-----------

Each version was placed with ``make top-place TOP_THREADS=3``. The stage
``flow/rcm_top/cts.tcl`` stops on the stand-in view, which has no clock tree
path at ``clk``, so each placement got a tree from the same
``clock_tree_synthesis`` command and settings, without the partitions'
insertion delay and without setup or hold repair. Timing is read in mode
``flow`` at the slow corner with placement parasitics.

========================================  ==========  ================  ==============
Figure                                    frozen RTL  d24e883, 597f4b5  d59ea35
========================================  ==========  ================  ==============
WNS after placement, ideal clocks (ps)    -153.1      -178.3            -295.3
``ring_clk`` flops, mean (ps)             1,048.5     1,205.0           1,065.7
gate ahead of its own flops (ps)          147.7       86.9              129.3, stage 2
``ring_in_valid`` into stage 1 (ps)       -403.4      -387.4            -445.0
``ring_in_data`` into stage 1 (ps)        -270.9      -288.4            -340.2
stage 1 valid into stage 2 (ps)           -68.5       -148.8            -28.9
slice 2 copy, worst path (ps)             -152.5      +178.5            +96.8
slice 3 copy, worst path (ps)             -222.1      +92.9             +100.3
slice inner copies, worst path (ps)       \-          +383.3            +415.5
WNS, TNS (ps)                             -403.4,     -388.9,           -445.0,
                                          -367,598    -459,424          -604,114
hold WNS (ps)                             -122.0      -176.6            -349.6
========================================  ==========  ================  ==============

Figures are read again from each saved tree. The slice rows and the WNS of
d24e883 come from its tree's own session, where the ring input read -388.9 ps.
The slice reset change holds on both trees that carry it. The worst path from
a slice's copy now ends at its lane or credit registers, and the inner copies
meet by more than 380 ps. The frozen ring and the slice change were not
placed together, because the slice change does not touch ``ring_clk``.

Function checks
---------------

=================================  ==========  ==============  ==============  ==============
Check                              frozen RTL  d24e883         597f4b5         587caef
=================================  ==========  ==============  ==============  ==============
``make bench-top`` runs passed     10 of 10    10 of 10        10 of 10        10 of 10
mutants caught, all                29 of 30    29 of 30        29 of 30        29 of 30
mutants caught, control            18 of 20    18 of 20        18 of 20        18 of 20
lines covered                      100.0%      1,261 of 1,261  1,270 of 1,270  1,270 of 1,270
branches covered                   99.3%       405 of 408      407 of 410      407 of 410
=================================  ==========  ==============  ==============  ==============

The frozen column is from the run record "RTL freeze". The checks are
``make function-rcm_top`` (``signoff run --only
lock,design,bench,mutants,coverage``), on three jobs for d24e883 and on one
for the others. The lock check had nothing to compare in this clone and is
not applicable. The surviving mutants are in the partition's queue refill
(``rcm_port_queues.sv`` lines 279 and 426), the places that
``tb/README.rst`` lists. d59ea35 passed ``make bench-top``, and its function
check was stopped in the mutant runs when the ring went back.

Not checked
-----------

- The flow's own tree stage with the routed partition's views, setup and
  hold repair, global and detailed route, and sign-off of 587caef.
- ``make function-rcm_port`` was not run, because ``rtl/common`` and the
  partition RTL are unchanged.
- Gate-level simulation, equivalence and the top's scan shift simulation were
  not run on the new netlist.

Ring stage 2 (review row A13)
-----------------------------

Commit 2a03a27 changes the ring once more, after the trials of run record
"rcm_top ring trials at global route" showed that two valid-gated stages do
not fit the die at the ring's wire speed. Stage 1 keeps its gate. The data
registers of stage 2 load in every cycle (``rcm_ring_stage`` with
``HOLD = 0``): their input is stage 1's data, which changes only under its
valid, so ``ring_out_data`` still holds while ``ring_out_valid`` is 0 and the
ports see the same values in every cycle. The stage placement moved with it
(commit d2f65da).

The change passed ``signoff run --only lock,design,bench`` (15 of 15 bench
runs) and ``--only coverage,mutants`` on the top (coverage 3 of 3, mutants 2
of 2 with survivors 91, 92 and 96 as before). ``equiv`` needs a final
database and was not run on the new netlist, nor were gate-level simulation
and the top's scan shift simulation.

Ring reset copies (review row A14)
----------------------------------

Commit 11822e7 gives the ring reset pipeline two copies, one beside each
stage (``rcm_reset_pipe`` with ``COPIES = 2``, and ``rcm_ring`` takes one
reset a stage). The reason is the global route of build rg in run record
"rcm_top ring trials at global route", where the stage 2 valid took its
reset from the one copy next to the west edge and missed by -644.9 ps. Both
copies load the synchronizer's output on the same edge, so the stages enter
and leave reset in the same cycles as before.

``make bench-top`` passed every run, and ``signoff run --only
design,bench,mutants,coverage`` on the top passed all four (15 of 15 bench
runs, coverage 3 of 3, mutants 2 of 2 with survivors 91, 92 and 96 as
before). The top's scan shift simulation passed on the tree database of
build rr (run record "rcm_top ring reset copies and ring_clk feeds").
Equivalence and gate-level simulation need a final database and were not
run on this netlist at the time of the change.
