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

![Routed block, M2 to M7](runs/routed.png)

The routed block (route 1): the pass-through's vertical bus on M7 fills the
east column, M6 carries the crossbar and health logic across the centre band,
and the lane tiles lie along the south edge under their RAM pairs.
runs/placed.png shows the placement with one colour per unit.

## Status

The first full pass has reached GDS and the whole sign-off has run on it in
both modes (run "route 1", commit b1e571e, `signoff run` with `--record`, 45
minutes). The design is **not signed off**. That run ended SIGNOFF FAIL on slack
and electrical alone, with 26 checks passed (DRC, LVS, routing, IR, clocks,
crossings, equivalence, gate simulation among them). Those misses were listed
in `signoff/pending` after the run, which has not been repeated with them. Functional timing is met at SS, TT and FF;
the misses are hold at the scan ports, shift-mode output hold and the slew of
the unbuffered scan control nets.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput (`bench_words_per_kcycle`) | 781 or more | 781.25 | sign-off, route 1 |
| Rescore time from `telem_tlast` | 300 core cycles or less | 265 ns to `irq` at the pin, 282 core cycles with the interrupt crossing | bench `test=scoring` |
| Bench, gate simulation, equivalence | pass | 12 runs pass on RTL, on the synthesized and on the final netlist; equivalence and RTL checks pass | sign-off, route 1 |
| Coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | sign-off, route 1 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `make check`, route 1 |
| Setup at SS, func | met | met (worst +2.4 ps) | sign-off, route 1 |
| Hold at FF and SS, func | met | 14 scan inputs miss, worst -70.8 ps at SS; all functional paths met | sign-off, route 1 |
| Hold in shift | met | 12 scan inputs and 38 outputs miss, worst -155 ps (SI) and -61 ps (outputs) at FF | sign-off, route 1 |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 339.6 ps at SS, 218.1 at FF; lanes 156.9 to 174.7; apb 141.7 | `make report-clock-tree`, route 1 |
| Clock tree skew | 80 ps or less | core 49.4 ps at SS; lanes 19.0 to 20.7; apb 16.2 | `make report-clock-tree`, route 1 |
| Gray buses, 17 | 500 ps, 100 ps spread | 145.9 ps, 50.8 ps spread at SS | `make report-gray`, route 1 |
| SLVT share | 35% or less | 24.9% of 80,584 logic cells | `make report-cells`, route 1 |
| Static IR drop | 3% or less | 2.39% (16.7 mV) | sign-off, route 1 |
| DRC, LVS | no error beyond a stock block's | 0 DRC violations (31,661 markers in 16 rules that stock blocks break too, not judged); LVS passes; 0 router markers | sign-off, route 1 |
| Global routing overflow | 0 | 0 | route 1 |
| Scan shift through 16 chains | pass | pass, lengths 742 to 1,086 | `make scan-sim`, route 1 |
| Four-state reset | no control output unknown | pass | `make xcheck` |
| Outline | fixed at RTL freeze | core 235.9 x 117.7 um, die 240.0 x 122.0 um | route 1 |

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off's own `clock_skew_ns` reads 320 ps; our clock tree report gives each
tree alone, with the SRAM clock pins, as the specification's target is set. The
run record is runs/route-1.rst.

Open, and the next work:

- hold delay at the 16 scan inputs and shift-mode hold at the outputs, and
  buffers on `scan_mode`, `scan_clk` and the scan inputs, as a scripted ECO on
  the routed database (the ECO stage exists and found nothing to repair in the
  functional mode it times);
- the remaining slew misses, which are not yet read;
- one mutant survivor, the lane 3 stop-seen term, for which no effect at the
  ports has been found;
- `fov_req_epoch` comes from a register that no reset clears (so that a
  withdrawn epoch is never reused across a core reset); the first request
  after power-up therefore shows an unknown epoch in simulation, and the
  four-state check does not reach a request.

No miss of this run calls for an RTL change, so the RTL is ready to freeze.
The outline this run used is a core of 235.9 x 117.7 um (27,773 um2) in a die
of 240.0 x 122.0 um, at 53.9% utilization of cells, taps and macros
after routing. The flow still sizes the core from the synthesized area
(`CORE_UTILIZATION` 50%), which is why it is 1% wider than the trial netlist's
outline in the specification; at freeze the flow must set this outline
explicitly.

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
