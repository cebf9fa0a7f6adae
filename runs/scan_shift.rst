Scan shift simulation
=====================

The scan chains are checked on the netlist of the stitched database, not on
the RTL, because the chains exist only after the flow has stitched them. The
netlist is written with ``write_verilog`` in OpenROAD from the partition's
global placement (or from the top's), and ``scripts/scan_shift.py`` then checks
it in two steps.

The first step traces every chain in the netlist, from ``scan_in[c]`` through
the SI and QN pins of the scan flops to ``scan_out[c]``. Port buffers,
inverters and ``assign`` statements are followed, and each link must reach
exactly one SI pin or the chain's own ``scan_out``. The traced chains must hold
every scan flop once, and each must match the stitch report of its stage in
flop count, and for the partition also in its first and last flop. Every flop
of a chain must be clocked, through buffers and clock gates, from the clock
port that the report gives for the chain, and no chain may end on a
synchronizer's first stage.

The second step simulates the netlist in Icarus with ``scan_en`` held at 1 and
every clock driven from one 10 ns shift clock. The kit's R-flavour models stand
in for the L and SL cells, and the register files use the project's models. A
pseudo-random pattern enters every ``scan_in`` for the longest chain plus 256
cycles. Each ``scan_out`` is compared bit for bit with its ``scan_in`` delayed
by the traced length, inverted when the chain has an odd number of inverting
stages (SDFH has only QN). The bench also searches for the delay and inversion
that the pattern actually took, which must equal the traced ones. A mismatch,
an unknown bit, a measured length that differs from the netlist, a trace that
differs from the stitch report, a missing file or a tool error fails the
check.

Make targets
------------

==========================  ========================================================
Target                      Passes when
==========================  ========================================================
``check-scan-port``         every partition chain flushes at its traced length
``check-scan-port-fails``   both broken netlists below fail for the expected reason
``check-scan-top``          every top chain (128 to 167) flushes at its traced length
==========================  ========================================================

The partition targets read ``$(PORT_GPL_ODB)`` and the stitch report
``scan_chains.txt`` of the same stage, so they can run in CI after
``make port-gpl``. The top target reads the top's global placement and takes
the chain sizes from the log of that stage, which prints one line a chain.

Two workarounds
---------------

Every scan flop is wrapped so that its QN changes 20 ps after the clock. The
kit's models have no delay, and a flop on the ungated clock would otherwise
change the SI of the next flop behind a clock gate before that flop samples
it, which makes a chain look shorter than it is.

Each ``scan_in`` toggles in one cycle of eight on average instead of every
other cycle. Every stage inverts, so a steady input leaves the chain and the
logic behind it still. The first partition run with a fully random pattern
and 512 extra cycles took 402 s of simulation, and the sparse pattern with 256
extra cycles took 132 s.

Results
-------

All runs are on two threads pinned to two cores.

==================================  ======  ======  ========  ======  ======  =============
Database                            Chains  Flops   Cycles    Result  Sim     Whole check
==================================  ======  ======  ========  ======  ======  =============
partition, global placement         16      15,638  1,234     pass    140 s   2 min 40 s
partition, detailed placement       16      15,638  1,234     pass    118 s   2 min 18 s
top, global placement               40      33,425  1,128     pass    211 s   3 min 57 s
==================================  ======  ======  ========  ======  ======  =============

The first and last rows come from one ``make -j2 check-scan-port
check-scan-top`` on copies of the two global placements, and the partition
check alone took 2 min 32 s. The second row is the script alone on the
detailed placement made from the same global placement, so the chains also
hold after repair. ``make check-scan-port-fails`` took 2 min 20 s.

========  ===========  ======================  ========
Level     Chains       Length (flops)          Inverted
========  ===========  ======================  ========
rcm_port  0 to 14      978                     no
rcm_port  15           968                     no
rcm_top   128 to 163   872 (``clk``)           no
rcm_top   164          858 (``clk``)           no
rcm_top   165          515 (``ring_clk``)      yes
rcm_top   166          514 (``ring_clk``)      no
rcm_top   167          146 (``reg_clk``)       no
========  ===========  ======================  ========

Every length equals the stitch report, and the longest chain is within the
limit of 1,000 flops of the Glaucodot-RCM plan, section Scan.

Failing cases
-------------

``make check-scan-port-fails`` edits the netlist copy with two ``sed`` scripts
from ``tests/cases`` and passes only if each edit fails the check with the
expected message.

``scan_input_open.sed`` ties the first SI pin of the netlist low. The trace
stops at the flop before it:

.. code-block:: text

   SCAN FAIL: chain 3 after 125 flops: _000023_ reaches nothing

``scan_enable_tied_low.sed`` ties SE low on one flop of the credit field, the
first flop of chain 0 in this placement. The chain is intact in the netlist,
so only the simulation can find it. The flop captures its functional input,
which is unknown, and every bit behind it is lost:

.. code-block:: text

   SCAN FAIL chain 0 length 978 measured -1 inverted 0: 0 mismatches and 256 unknown bits from cycle 978
   SCAN FAIL: 1 of 16 chains

Not run
-------

The top simulation leaves the eight partitions empty, so chains 0 to 127 are
checked only inside the partition, and the top's connection of each
partition's ``scan_in`` and ``scan_out`` to its ports is not simulated. No
routed database existed, so the chains after clock tree synthesis and routing
are not checked. The simulation has no delays, so shift timing is left to the
``shift`` mode of static timing. Capture with ``scan_en`` low is not simulated.
Because one shift clock drives every clock input, the simulation itself would
not notice a chain that crosses domains, which is why the clock of each flop is
checked in the netlist instead.
