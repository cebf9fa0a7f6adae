# Glaucodot-RCM

Glaucodot-RCM is the CXL.cache/CXL.mem receive credit manager of a Type-2
accelerator, built in the ASAP7 PDK for a 943 ps core clock (1.06 GHz). Each
of the eight x8 ports has a partition, `rcm_port`, which takes 256-byte flits
as four 512-bit beats, stores their headers in four banks of register files
and their 64-byte lines in eight more, drains them by round robin towards the
coherence engine and returns freed credits to the transmit side. The top,
`rcm_top`, holds the eight partitions, the header crossbar to the engine's
four slices, the register splitter and the fabric ring stages.

The design is not signed off. Both levels are placed at full size; neither is
routed, and the open items are listed below and in `signoff/pending`.

![rcm_port placed at 943 ps](runs/rcm_port_placement.png)

## Targets and results

Each figure names the run record in `runs/` that made it and the commit it
was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| flit every N cycles, partition bench | <= 4.0 | 4.000 | `rcm_port_tb +test=workload`, d69e32a |
| flit every N cycles, top bench | <= 4.0 | 4.000 | `rcm_top_tb +test=workload`, d69e32a |
| random-address rate, top bench | >= 512 Gb/s | 512.2 Gb/s | `rcm_top_tb +test=random`, d69e32a |
| crossbar capacity, queue model | 527 Gb/s (3% over the link) | 525 Gb/s | `make queue-model`, d69e32a |
| partition cells (planned) | 52,000, at most 1.5x | 133,277 | rcm_port_synthesis, 2c5d927 |
| top cells (planned) | 32,000, at most 1.5x | 108,674 | rcm_top_synthesis |
| partition starting utilization | 52% | 52.1% | rcm_port_placement, 2c5d927 |
| partition WNS at placement, slow corner | >= -47 ps | -787.6 ps | rcm_port_placement, 2c5d927 |
| SLVT share | <= 32% of cells | 17.8% (partition) | rcm_port_placement, 2c5d927 |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and protocol models (`doc/protocol_models.rst`,
  `make model`)
- RTL of both levels at full size, both testbenches passing every run

Open:
- cell counts of both levels far above the plan (review rows A8 and the top
  synthesis record)
- placed timing of the partition (WNS -787.6 ps on the queue refill path)
- crossbar capacity margin (review row A7)
- clock trees, routing, GDS and full sign-off runs of both levels

## Test command

    make ci

It runs, for each level, `signoff run --only lock,design,bench,mutants,coverage`;
the partition flow through global placement with its gate (an unconstrained
endpoint, an SDC name that matches nothing, an illegal macro or an open supply
fails it); `signoff run --early` on both levels; the floorplan and scan check
(`scripts/check_floorplan.tcl`) with a broken case that must fail it; and the
four-state reset check of the synthesized partition and the scan shift
simulation of the partition's 16 chains, each with a case that must fail it. `.ci/run` installs what it needs and calls it.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, jq and bc. `make model` needs rumur (Debian package `rumur`) and
Python 3.

## Make targets

| Target | What it does |
|---|---|
| `make bench-port`, `make bench-top` | every testbench run of a level |
| `make model` | Murphi models; `make model-bugs` runs their bug variants |
| `make queue-model` | crossbar queue sizing model |
| `make port-place`, `make port-abstract` | partition through detailed placement, and its LEF and Liberty |
| `make top-synth`, `make top-place` | top synthesis and placement with the partition abstract |
| `make check-scan-top` | scan shift simulation of the top's own 40 chains |
| `make ci` | the checks run on every landing |
