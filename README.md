# Spree-LHM

Spree-LHM is the receive-side lane health and wavelength failover monitor of one
400G port fiber (four 106.25 Gb/s wavelengths and a spare). It locks five
128-bit PHY lanes to their alignment markers, checks BIP-8, deskews the lanes
from their five recovered clocks into one 1.0625 GHz core clock through
64-word two-clock buffers, and restripes five physical lanes onto four logical
lanes into a 512-bit word for the FEC decoder. Beside the datapath it keeps a
96-sample health history per lane, fits error, laser bias and receive power
trends, and asks the far end to move a failing wavelength to the spare. It is
one flat block in ASAP7 with 12 SRAM macros and 80,932 placed cells (route 7).

![Routed block, M2 to M7](runs/routed.png)

The routed block (route 7, drawn from its final GDS): the pass-through's
vertical bus on M7 fills the east column, M6 carries the crossbar and health
logic across the north half, and the lane tiles lie along the south edge under
their RAM pairs. runs/placed.png shows the placement with one colour per unit.

## Status

Release 1.0 is route 7, built once by `make signoff FLOW_THREADS=14
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone of 4b9938c with
`build/` empty. Its sign-off ends **SIGNOFF PASS**: 28 checks passed and none
failed (frozen, antenna, rebuilt, levels, faults and record had nothing to
judge). runs/signoff.csv is its record, and the figures below come from that
run (runs/route-7.rst). Our own checks (Gray buses, clock trees, the SLVT share, the scan shift, the
four-state reset and the pass-through) and `make handoff` with every view
checked ran after the sign-off inside that `make signoff`, which ended with
status 0 after 16,674 s. The timing models agree with the routed block within
1.8 ps on every compared arc (setup, hold and latest clock-to-output) at every
corner.

The release run (`signoff run --release` at fd5f6a6, whose design, bench,
constraints and flow are those of 4b9938c) ends **SIGNOFF PASS**, 29 passed,
its record check 17 of 17 within 2% of runs/signoff.csv. The release commit
is tagged v1.0. After the tag, the one change to the flow is the message ID of
flow/port_buffers.tcl's error for a block without port buffers (FLW 952, as
FLW 950 already names the fence adoption); that error never fired, so no
figure changes.

The RTL is frozen, and the outline with it (die 240.006 x 122.003 um, core
235.926 x 117.720 um, set explicitly in the flow and held by the floorplan
check). Three RTL changes followed the freeze, each answering a design review
finding, and each had its own full run. A reset of the whole block clears the
last requested failover epoch, so no control output is unknown after power-up
(design review, section First full pass). The lane write side counts a stop
request seen while the core is down (finding 20), and now in every write
state, so a lane released and sent back to out within two core cycles arms
again (finding 21, bench case in `test=apb`). Route 7 changed only the flow:
every port buffer is placed at its pin before the placement's repair, and each
scan chain ends in a second buffer at its `scan_out` pin, so the timing models
carry the wire from the logic to the pin. In route 6 the FF model missed
10.3 ps of one such wire on `scan_out[0]`. Some buffers still move later: in
route 7's final DEF the 34 APB read outputs are driven from 20 to 32 um away
and `irq` from 18 um, for a reason not yet found (read once from the DEF, not
by a project check). Five of them are in the model check's sample and agree
within 1.8 ps.

Still open, in signoff/pending as the project's own row:

- The unbounded proof for the lane 3 stop-seen mutant (`make
  formal-stop-seen`) is a listed miss. The mutant is not equivalent (`make
  formal-stop-seen-overflow`, step 473 on the current RTL), but its one-cycle
  difference reaches the ports only at a join window boundary that the
  specification does not fix, so no bench case kills it (design review,
  finding 18). The mutant is not in the sign-off's draw.

| Target | Goal | Measured (route 7 unless named) | Source |
|---|---|---|---|
| Throughput (`bench_words_per_kcycle`) | 781 or more | 781.25 | sign-off bench |
| Rescore time from `telem_tlast` | 300 core cycles or less | 265 ns to `irq` at the pin, 282 core cycles with the interrupt crossing (RTL at 4253b2f) | bench `test=scoring` |
| Bench on RTL, gate simulation on both netlists | pass | 12 runs pass; each passes on the synthesized and the final netlist from three random starts and from all ones | sign-off bench and gatesim |
| Restripe, no lost or repeated word | pass | `test=restripe` passes on the RTL and on both netlists | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off mutants |
| Setup at SS, func | met | met (worst +51.6 ps; TT +170.8, FF +233.6) | sign-off timing |
| Hold at SS and FF, func | met | met (worst +23.2 ps at SS, +7.1 at FF) | sign-off timing |
| Setup and hold in shift | met | met (setup +93.1 ps at SS; hold +23.2 at SS, +7.1 at FF) | sign-off timing |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 317.6 ps at SS, 205.0 at FF; lanes 143.1 to 160.4; apb 142.7 | `make report-clock-tree` |
| Clock tree skew | 80 ps or less | core 41.6 ps at SS; lanes 19.2 to 20.8; apb 50.2 | `make report-clock-tree` |
| Gray buses, 17 | 500 ps, 100 ps spread | 163.8 ps, 62.9 ps spread at SS; 84.7 ps, 31.7 ps spread at FF | `make report-gray` |
| SLVT share | 35% or less | 24.9% of 80,271 logic cells | `make report-cells` |
| Static IR drop | 3% or less | 2.38% (16.6 mV), with ideal supply at the M9 pins | sign-off ir |
| DRC, LVS | no error beyond a stock block's | drc and lvs pass; 0 DRC violations, 31,692 markers in rules that stock blocks break too (not judged); 0 router violations | sign-off drc and lvs |
| Global routing overflow | 0 | 0 (23.9% of the resources) | route 7 flow log |
| Scan shift through 16 chains | pass | pass, 16 chains, 1,374 shift cycles, lengths 375 to 1,086 | `make scan-sim` |
| Pass-through, two `core_clk` stages | 520 of 520 bits | 520 of 520 | `make pass-check` |
| Four-state reset, to the first failover request | no control output unknown | pass (epoch 1, map 68c at 1,700 ns) | `make xcheck` |
| Outline | fixed at RTL freeze | die 240.0 x 122.0 um (29,281 um2, goal 29,250 to 29,300), core 235.9 x 117.7 um, 53.9% utilization | sign-off size and goals |

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off's own `clock_skew_ns` reads 341 ps. That is the spread of `scan_clk`
across all seven trees in shift; the skew target applies to each tree, and our
clock tree report gives it per tree with the SRAM clock pins (floorplan note,
section Sign-off's skew figure).

## Hand-off views

`make handoff` (run by `make signoff`) builds every view from the final
database into `build/handoff`, checks each, and writes a manifest with the
commit: the GDS, a LEF abstract (read back and compared with the floorplan),
Liberty timing models for func at SS, TT and FF (each written in a session with
one corner loaded and checked against the routed block's own timing at a
sample of ports in every group), the netlist with and without supply pins,
SPEF, the SDC of each mode for the integrator (constraints/integration), and
the Gray bus report. runs/gray-buses.rst is an excerpt of that report. The
integration notes tell a top-level team how to place, time, power and test the
block.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` and the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Python 3, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check (and its failure on a damaged copy), and `signoff run --early` on the placed database |
| `make check` | lock, design, bench, coverage and mutants by `signoff` |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO stage and its further rounds included, then the full `signoff run` and our own checks; prints its run time; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make sim TEST=lock` | one bench run, local Verilator build |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-round`, `flow-finish` | the flow to each stage under `build/flow`; a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make report-gray`, `report-clock-tree`, `report-cells` | Gray bus, clock tree and cell reports on the routed database, into `build/reports` |
| `make report-worst-setup` | the ten worst func setup endpoints at SS with their start and end units, for the run records |
| `make scan-sim`, `make xcheck` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL up to the first failover request |
| `make pass-check` | every one of the 520 pass-through bits runs through exactly two `core_clk` registers in the final netlist |
| `make formal-stop-seen`, `formal-stop-seen-trace`, `formal-stop-seen-damaged`, `formal-stop-seen-release`, `formal-stop-seen-release-before`, `formal-stop-seen-overflow` | the lane 3 stop-seen mutant against the RTL on the read sub-assembly: the unbounded proof (a listed miss: undecided after 90 minutes, and the overflow target shows that it cannot pass), the 62-step trace against the lane write side as frozen before finding 20, the check failing on a lane that never arms, the release schedule of design review finding 21 with no difference through step 160 on the current RTL and the step-99 difference on the copy before its fix, and the step-473 difference after an overflow |
| `make bench-clock-pause`, `bench-clock-pause-stuck` | the lane clock pause case of design review finding 20 alone, on the RTL and on the stuck-at-1 mutant (both pass) |
| `make bench-release-pause`, `bench-release-pause-before` | the lane release and pause case of design review finding 21 alone, on the RTL (passes) and on the lane write side before its fix (must fail) |
| `make handoff` | the hand-off views into `build/handoff`: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC per mode, the Gray bus report and a manifest, each view checked |
| `make reports-damaged`, `scan-sim-damaged`, `xcheck-damaged`, `pass-check-damaged`, `check-floorplan-damaged`, `handoff-check-damaged` | each own check run on a damaged input, where it must fail |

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
- Spree-LHM integration notes: outline, pins, supply, clocks, resets, port
  budgets, the failover sideband rules, scan and the hand-off views.
- Design review of the plan: the faults found in the plan and in the first
  routed pass, their fixes and the runs that cover them.
- Failover protocol models: the Murphi models and their findings.

`runs/` holds the runs table and a record of each run that decided something.
