# Spree-LHM

Spree-LHM is the receive-side lane health and wavelength failover monitor of one
400G port fiber (four 106.25 Gb/s wavelengths and a spare). It locks five
128-bit PHY lanes to their alignment markers, checks BIP-8, deskews the lanes
from their five recovered clocks into one 1.0625 GHz core clock through
64-word two-clock buffers, and restripes five physical lanes onto four logical
lanes into a 512-bit word for the FEC decoder. Beside the datapath it keeps a
96-sample health history per lane, fits error, laser bias and receive power
trends, and asks the far end to move a failing wavelength to the spare. It is
one flat block in ASAP7 with 12 SRAM macros and about 76,000 placed instances.

![Placed block, one colour per unit](runs/placed.png)

Lane tiles (light blue) lie along the south edge under their RAM pairs (grey),
read control (yellow) sits between the pairs, the crossbar (blue) and the
health correlator (green) fill the centre band, the ring RAMs stand at its west
end, the register block and telemetry FIFO (violet) in the west column, and the
pass-through (orange) by the north and south pins of the east column.

## Status

This is the trial netlist: specification, protocol models, reference model,
full RTL, testbench, constraints and the flow through detailed placement. Clock
trees, routing, GDS and the sign-off in both modes are not done yet, so the
design is **not signed off**. The figures below come from commit `e18fc4c` (placement 2) and the bench and mutant figures from the head of main
and the run named with each.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput (`bench_words_per_kcycle`) | 781 or more | 781.25 | bench `test=workload` |
| Rescore time from `telem_tlast` | 300 core cycles or less | 265 ns to `irq` at the pin, 282 core cycles with the interrupt crossing | bench `test=scoring` |
| Bench runs | 12 pass, under 40 s | 12 pass, 7.1 s of processor time | `make check` (ca60b32) |
| Mutants, all modules | 85% | 93.3% (28 of 30) | `make check`, runs/mutants-1 |
| Mutants, control logic | 70% | 95% (19 of 20) | `make check`, runs/mutants-1 |
| core_clk slack after placement at SS | -47 ps or better | +90.9 ps | runs/placement-2 |
| rx_clk_N slack after placement at SS | -60 ps or better | +500.9 ps | runs/placement-2 |
| apb_clk slack after placement at SS | -250 ps or better | +2,394.6 ps | runs/placement-2 |
| Crossing bounds after placement at SS | 500 ps | met by 81.8 ps | runs/placement-2 |
| Utilization at floorplan | 50% of cells and macros | 50.0% | runs/placement-1 |
| Cells at synthesis | planned 50,000, limit 150,000 | 70,439 | runs/placement-1 |
| Clock trees, routing, Gray buses, IR drop, DRC, LVS | see the requirements | not run yet | |

Nothing is open in `signoff/pending` for the checks that run so far. Open, and
the next work:

- clock trees, routing, GDS, the full `signoff run` in both modes, scan
  stitching, and our own checks (Gray bus report, clock tree report, SLVT share,
  four-state reset simulation, scan flush);
- bench cases for two protocol-model findings (an undecided marker row holding
  the output, and a withdrawn epoch followed by a second request before the far
  end's late commit), which only unit benches covered;
- three mutant survivors (see the record of mutant run 1);
- the health correlator's cells in the channels between the lane RAM pairs,
  which were meant for read-address registers and hold buffers
  (runs/placement-1.png), to be judged at global routing.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` and the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Python 3, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check (and its failure on a damaged copy), and `signoff run --early` on the placed database |
| `make check` | lock, design, bench, coverage and mutants by `signoff` |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO stage included, then the full `signoff run` and our own checks; prints its run time |
| `make sim TEST=lock` | one bench run, local Verilator build |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-finish` | the flow to each stage under `build/flow`; a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make report-gray`, `report-clock-tree`, `report-cells` | Gray bus, clock tree and cell reports on the routed database, into `build/reports` |
| `make scan-sim`, `make xcheck` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL |
| `make reports-damaged`, `scan-sim-damaged`, `xcheck-damaged` | each own check run on a damaged input, where it must fail |

Our own checks cover what `signoff` does not measure: the Gray bus bounds, clock
tree insertion and skew with the SRAM clock pins counted, the SLVT share and the
utilization per region, the scan shift, and the four-state reset. The block is
flat, so flat timing across a hierarchy does not apply.

`build/` holds every generated file and is never committed.

## Documents

The notes in `doc/`, in reStructuredText:

- Spree-LHM specification: the design, clocking, resets and crossings, scoring,
  failover, sizes and margins.
- Spree-LHM interface: ports, registers, and the outcome where requests meet.
- Spree-LHM floorplan: regions, macros, pins, clock roots and power grid.
- Design review of the plan: the faults found in the plan, their fixes and the
  runs that cover them.
- Failover protocol models: the Murphi models and their findings.

`runs/` holds the runs table and a record of each run that decided something.
