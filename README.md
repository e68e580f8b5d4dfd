# Spree-LHM

Spree-LHM is the receive-side lane health and wavelength failover monitor of one
400G port fiber (four 106.25 Gb/s wavelengths and a spare). It locks five
128-bit PHY lanes to their alignment markers, checks BIP-8, deskews the lanes
from their five recovered clocks into one 1.0625 GHz core clock through
64-word two-clock buffers, and restripes five physical lanes onto four logical
lanes into a 512-bit word for the FEC decoder. Beside the datapath it keeps a
96-sample health history per lane, fits error, laser bias and receive power
trends, and asks the far end to move a failing wavelength to the spare. It is
one flat block in ASAP7 with 12 SRAM macros and about 81,000 placed cells (route 1).

![Routed block, M2 to M7](runs/routed.png)

The routed block (route 4, f160a42 with the ECO of ff367ca, drawn from its
final GDS): the pass-through's vertical bus on M7 fills the east column, M6
carries the crossbar and health logic across the north half, and the lane
tiles lie along the south edge under their RAM pairs.
runs/placed.png shows the placement with one colour per unit.

## Status

The design is **not signed off**. The last full sign-off is still the first
routed pass (run "route 1", commit b1e571e, `signoff run` with `--record`),
which ended SIGNOFF FAIL on slack and electrical alone, with 26 checks passed
(DRC, LVS, routing, IR, clocks, crossings, equivalence, gate simulation among
them). Its misses were hold at the scan inputs, output hold in shift, slew on
the unbuffered scan control nets and on long nets, and the scan ports' input
buffers; route 4 shows all four passing (below).

The RTL is frozen, and the outline with it (die 240.006 x 122.003 um, core
235.926 x 117.720 um, set explicitly in the flow and held by the floorplan
check). Two changes followed the freeze, each answering a design review
finding (section First full pass): a reset of the whole block clears the last
requested failover epoch, so no control output is unknown after power-up, and
the lane write side counts a stop request seen while the core is down
(finding 20, below).

Route 2 carried the fixes for every class of route 1's misses: the scan
controls buffered, input buffers on the scan inputs, a 25% slew margin, and a
shift-mode hold repair after the tree, limited to the port paths. Its detailed
routing showed that the legalizer had packed each lane tile into a ring around
an empty centre (+33% HPWL at placement, 43,289 router violations after the
first iteration), so it was stopped (runs/route-2.rst). Route 3 is the same
flow with fence members moved inside their fence before each legalization
(runs/route-3.rst). Its clean `make signoff` at 89563cd routed with 0
violations, and the ECO stage measured on the extracted block: func setup
+81.3 ps, one func hold endpoint at -0.02 ps, shift setup +85.5 ps and hold
+3.8 ps, and two slew pins on one crossbar net (route 1 at the same point:
hold -75.4 ps and 273 slew pins). The ECO's patch route then stopped twice
with `DRT-1231` on a pin whose net the patch had not touched, and the error
ends the router's session. Route 3 has no sign-off.

A review after route 2 found a fault in the frozen RTL (design review, finding
20): a lane clock that pauses for about 40 ns across the release of a core
reset could leave its lane stopped until software realigned. It came from the
formal check of the lane 3 stop-seen mutant. The RTL is fixed (f160a42, the
second change after the freeze, named in the specification's RTL freeze
section), and the bench's `test=reset_core` now runs the lane clock pause case
before its own (12 runs, coverage 100% of lines and branches, mutants 30 of
30 and 20 of 20, `make check` and CI at 2d52b69).

Route 4 is route 3's flow on the fixed RTL (runs/route-4.rst): a clean
`make signoff` from f160a42, 0 router violations, and on the extracted block
func setup +19.0 ps and hold +2.4 ps, shift hold -14.2 ps on one scan path,
and 6 slew pins on crossbar nets. The ECO stage now routes its patch in
sessions of its own (a pin named by `DRT-1231` has its net rerouted in the
next attempt), repairs every missing mode on one patch and routes it once,
and keeps unchanged cells out of fence adoption. On route 4 it repaired both
modes on one patch and routed it with 0 violations, and the block measured
again after it: func setup +19.1 ps and hold +2.5 ps, shift setup +109.6 ps and
hold +6.2 ps, no slew pin over the limit (flow constraints, extracted).

Route 4's sign-off (`signoff run --record` inside its `make signoff`) found
nothing failing under any of route 1's four pending rows: hold at the scan
inputs, output hold in shift, slew, and the scan ports' input buffers all
pass, and slack and electrical failed only because those rows were still
listed ("nothing fails under the pending row: remove the row"). The rows are
removed. A sign-off with them removed has not been run yet, so the block is
not signed off; see runs/route-4.rst for what the run showed.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput (`bench_words_per_kcycle`) | 781 or more | 781.25 | CI at 2d52b69 |
| Rescore time from `telem_tlast` | 300 core cycles or less | 265 ns to `irq` at the pin, 282 core cycles with the interrupt crossing | bench `test=scoring` |
| Bench, gate simulation, equivalence | pass | 12 runs pass on RTL; equivalence, RTL and gate simulation checks pass on the synthesized and final netlists | CI at 2d52b69; sign-off, route 4 (f160a42, ECO ff367ca); route 1 |
| Coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | CI at 2d52b69 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | CI at 2d52b69 |
| Setup at SS, func | met | met (worst +18.3 ps; TT +185.0, FF +239.8) | sign-off timing reports, route 4 |
| Hold at FF and SS, func | met | met (worst +16.6 ps at SS, +4.0 at FF; route 1 missed by 70.8 ps at the scan inputs) | sign-off timing reports, route 4 |
| Hold in shift | met | met (setup +104.8 ps at SS; hold +16.6 at SS, +4.0 at FF; route 1 missed by 236 ps) | sign-off timing reports, route 4 |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 342.1 ps at SS, 223.0 at FF; lanes 147.4 to 166.8; apb 142.8 | `make report-clock-tree`, route 4 |
| Clock tree skew | 80 ps or less | core 62.2 ps at SS; lanes 19.3 to 22.9; apb 20.5 | `make report-clock-tree`, route 4 |
| Gray buses, 17 | 500 ps, 100 ps spread | 145.9 ps, 50.8 ps spread at SS | `make report-gray`, route 1 |
| SLVT share | 35% or less | 24.9% of 80,584 logic cells | `make report-cells`, route 1 |
| Static IR drop | 3% or less | 2.39% (16.7 mV) in route 1; the ir check passes in route 4 | sign-off, route 1 and route 4 |
| DRC, LVS | no error beyond a stock block's | the drc and lvs checks pass in route 4 (route 1: 0 DRC violations, 31,661 markers in 16 rules that stock blocks break too, not judged); 0 router markers after route 4's ECO | sign-off, route 4 |
| Global routing overflow | 0 | 0 (26.8% of the resources) | route 4 (runs/route-4-grt.png) |
| Scan shift through 16 chains | pass | pass, lengths 742 to 1,086 | `make scan-sim`, route 1 |
| Pass-through, two `core_clk` stages | 520 of 520 bits | 520 of 520 | `make pass-check`, route 1 netlist |
| Four-state reset, to the first failover request | no control output unknown | pass (epoch 1, map 68c at 1,700 ns) | `make xcheck` at 2b9314a |
| Outline | fixed at RTL freeze | die 240.0 x 122.0 um (29,281 um2, goal 29,250 to 29,300), core 235.9 x 117.7 um | route 1; route 2 by setting |

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off's own `clock_skew_ns` reads 320 ps. That is the spread of `scan_clk`
across all seven trees in shift; the skew target applies to each tree, and our
clock tree report gives it per tree with the SRAM clock pins (floorplan note,
section Sign-off's skew figure).

Open, and the next work:

- route 4's sign-off, own checks and hand-off views;
- the ECO's patch route works over the whole block (about 29 minutes on 14
  threads and 28 GB for 8 changed cells);
- the unbounded formal proof for the stop-seen mutant on the fixed RTL was
  undecided after 90 minutes (`make formal-stop-seen` fails); the mutant is
  not in the current draw;
- one `signoff run --record` on route 4's database with the pending rows
  removed, for SIGNOFF PASS, then the release run;
- release 1.0 is not made.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` and the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Python 3, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, the floorplan check (and its failure on a damaged copy), and `signoff run --early` on the placed database |
| `make check` | lock, design, bench, coverage and mutants by `signoff` |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO stage included, then the full `signoff run` and our own checks; prints its run time; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make sim TEST=lock` | one bench run, local Verilator build |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-finish` | the flow to each stage under `build/flow`; a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make report-gray`, `report-clock-tree`, `report-cells` | Gray bus, clock tree and cell reports on the routed database, into `build/reports` |
| `make report-worst-setup` | the ten worst func setup endpoints at SS with their start and end units, for the run records |
| `make scan-sim`, `make xcheck` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL up to the first failover request |
| `make pass-check` | every one of the 520 pass-through bits runs through exactly two `core_clk` registers in the final netlist |
| `make formal-stop-seen`, `formal-stop-seen-trace`, `formal-stop-seen-damaged` | the lane 3 stop-seen mutant against the RTL on the read sub-assembly: the unbounded proof (undecided after 90 minutes on the fixed RTL, so it fails), the 62-step trace where the mutant differs from the lane write side as frozen before finding 20, and the check failing on a lane that never arms |
| `make bench-clock-pause`, `bench-clock-pause-stuck` | the lane clock pause case of design review finding 20 alone, on the RTL and on the stuck-at-1 mutant (both pass) |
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
