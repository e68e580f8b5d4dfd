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

## Releases

A tag is not carried with main, so the releases are listed here.

| Release | Commit (tag) | Configuration | Signed off by | What changed |
|---|---|---|---|---|
| 1.0 | f0cabce (v1.0) | `spree_lhm`, the requirements' outline | route 7: `make signoff` at 4b9938c, SIGNOFF PASS (28 passed); `signoff run --release` at fd5f6a6, 29 passed | first release |
| 1.0.1 | 292684a (v1.0.1) | route 7's layout and a new hand-off | `make handoff` at 1ca1355 on route 7's database, every view check passing but the port buffer check (pending) | shift-mode timing models, port buffer check, proof of shift mode's false path to the scan flops' D pins |
| 1.1 | 06b6f32 (v1.1) | `spree_lhm_compact` (compact 3) and `spree_lhm` (route 8) | compact 3 and route 8, each a clean `make signoff` with SIGNOFF PASS (28 passed); `signoff run --release` at 06b6f32, 29 passed, for both | the compact outline derivative, and release 1.0's outline rebuilt with the scripts both share |
| 1.2 | not tagged | `spree_lhm_eco1`: `FLAG_CAUSE` as a functional ECO on route 8's database | not signed off: ECO 1 trial 3 (scripts of 72d0466) ends SIGNOFF PASS, 29 passed, but the clean `make signoff` of both levels and the release run have not been made | the flag cause register at 0x02C (section Functional ECO 1) |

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
is tagged v1.0.

Release 1.0.1 (tag v1.0.1) is a patch of release 1.0's hand-off, built by `make
handoff` at 1ca1355 from route 7's routed database with the layout, RTL and
constraints unchanged (runs/route-7.rst, section Release 1.0.1 views). It adds the timing
models of scan shift, the port buffer check and the proof of shift mode's
false path to the scan flops' D pins (section Hand-off views). The port buffer
check fails on route 7 (198 of 2,393 port cells beyond 6 um of their pins,
worst 31.7 um), which stays open in signoff/pending for release 1.0.1's views.
The cause is traced in runs/route-7.rst; the flow now holds the port buffers
at their pins, and route 8 below passes the check.

Main has moved on since release 1.0 for the compact outline derivative
(release 1.1, `make OUTLINE=compact`, below), which signs off in compact 3. Its
flow changes touch scripts that release 1.0's outline runs too: one func SDC
for the flow and sign-off, the port buffers held at their pins, the fence
adoption, the ECO and the tree's SRAM clock pins. Route 8 is `make signoff` of
release 1.0's configuration on main with those changes: `make signoff
FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone
of 960febe with `build/` empty (runs/route-8.rst). Its sign-off ends **SIGNOFF
PASS** for `spree_lhm`, 28 passed and none failed; every own check and
hand-off view passes on it, the port buffer check included; and `signoff run
--release` at 47b75f7, whose runs/signoff.csv holds route 8's figures, ends
**SIGNOFF PASS**, 29 passed, its record check 17 of 17. Tags v1.0 and v1.0.1
keep route 7's layout and views, and the table below stays route 7's; route
8's figures follow it.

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
10.3 ps of one such wire on `scan_out[0]`.

Still open, in signoff/pending as the project's own rows:

- The unbounded proof for the lane 3 stop-seen mutant (`make
  formal-stop-seen`) is a listed miss. The mutant is not equivalent (`make
  formal-stop-seen-overflow`, step 473 on the current RTL), but its one-cycle
  difference reaches the ports only at a join window boundary that the
  specification does not fix, so no bench case kills it (design review,
  finding 18). The mutant is not in the sign-off's draw.
- Release 1.0.1's port buffers: in route 7's views 198 of the 2,393 port
  cells stand beyond 6 um of their pins, the worst 31.7 um (`make handoff`,
  port buffer check). Route 8, main's build of the same configuration, passes
  it; no release of route 8's views has been made.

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

Route 8's figures, where they differ from route 7's. Targets not listed are met
as in the table above, from the same sign-off groups (bench, coverage, mutants,
gate simulation, LVS) and own checks (scan shift, pass-through, four-state
reset).

| Target | Goal | Route 8 | Source |
|---|---|---|---|
| Setup at SS, func and shift | met | met (func +51.9 ps, shift +99.7 ps; func TT +166.0, FF +228.3) | sign-off timing |
| Hold at SS and FF, both modes | met | met (func +23.0 ps at SS, +3.6 at FF; shift +23.7, +6.9) | sign-off timing |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 323.3 ps at SS, 206.9 at FF; lanes 143.8 to 158.0; apb 143.3 | `make report-clock-tree` |
| Clock tree skew | 80 ps or less | core 46.1 ps at SS, 36.0 at FF; lanes 18.3 to 22.5; apb 50.8 | `make report-clock-tree` |
| Gray buses, 17 | 500 ps, 100 ps spread | 163.8 ps, 66.4 ps spread at SS; 84.8 ps, 32.8 ps spread at FF | `make report-gray` |
| SLVT share | 35% or less | 24.9% of 80,352 logic cells | `make report-cells` |
| Static IR drop | 3% or less | 2.38% (16.6 mV) | sign-off ir |
| DRC | no error beyond a stock block's | 0 DRC violations, 32,025 markers in rules that stock blocks break too (not judged); 0 router violations | sign-off drc |
| Global routing overflow | 0 | 0 (23.8% of the resources) | route 8 flow log |
| Port buffers within 6 um | all | 2,393 of 2,393, worst 3.04 um (route 7: 198 beyond, worst 31.7 um) | `make handoff`, port buffer check |
| Timing models against the routed block | 10 ps | func 61 of 61 arcs within 0.4 ps, shift 66 of 66 within 0.4 ps, at SS, TT and FF | `make handoff` |

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off's own `clock_skew_ns` reads 341 ps. That is the spread of `scan_clk`
across all seven trees in shift; the skew target applies to each tree, and our
clock tree report gives it per tree with the SRAM clock pins (floorplan note,
section Sign-off's skew figure).

## Hand-off views

`make handoff` (run by `make signoff`) builds every view from the final
database into `build/handoff`, checks each, and writes a manifest with the
commit and the database: the GDS, a LEF abstract (read back and compared with
the floorplan), Liberty timing models for func and for scan shift at SS, TT and
FF (each written in a session with one corner loaded and checked against the
routed block's own timing at a sample of ports in every group, all 16 scan
inputs and outputs in shift), the netlist with and without supply pins, SPEF,
the SDC of each mode for the integrator (constraints/integration), and the Gray
bus report. It also holds every port buffer within 6 um of its pin.
runs/gray-buses.rst is an excerpt of the Gray bus report. The integration notes
tell a top-level team how to place, time, power and test the block.

| View check on route 7 (release 1.0.1) | Result |
|---|---|
| func models SS, TT, FF | 61 of 61 arcs within 10 ps; worst 1.8, 1.7, 1.6 ps |
| shift models SS, TT, FF | 66 of 66 arcs within 10 ps; worst 1.8, 1.6, 1.6 ps; 1,129 ports with arcs |
| port buffers within 6 um | fails: 198 of 2,393 beyond, worst 31.7 um (open, signoff/pending) |
| abstract, netlist and SPEF | pass |
| each check on its damaged input | fails on exactly its damage |

The shift models hold `scan_clk` alone, with the insertion of the whole shift
tree on its pin (168 to 529 ps at SS). In shift the D pins of the scan flops are
cut as false paths, since `scan_en` holds SE at 1. `make scan-sim` proves this
on the final netlist: all 13,231 scan flops lie on exactly one of the 16
chains, and every SE pin is driven from `scan_en` through buffers only.

## Compact outline derivative

`make OUTLINE=compact` builds the same frozen netlist at 65% starting
utilization instead of the requirements' 50%: die 210.816 x 107.693 um
(22,704 um2, 22.5% smaller), both ring RAMs in the east column under the
pass-through bus, fences at 70% and the M5 and M6 straps at 4.32 um. It builds
into `build/compact` and signs off with signoff/spree_lhm_compact.toml.

Compact 3 is its recording run: `make signoff OUTLINE=compact FLOW_THREADS=14
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone of 577c102 with
`build/` empty (runs/compact-3.rst). One flow change followed it (63c4f43, the
port buffers' don't-touch, for release 1.0's outline); the compact placement of
63c4f43 is compact 3's, cell for cell, so compact 3 stands for main's flow.
Its sign-off ends **SIGNOFF PASS** for
`spree_lhm_compact`, 28 checks passed and none failed, and runs/signoff.csv
holds its 15 figures (ea6007b). The release run (`signoff run --release` on
compact 3's database) ends **SIGNOFF PASS**, 29 passed, its record check 17 of
17, at ea6007b and again at 85966b5, whose runs/signoff.csv rows for
`spree_lhm_compact` are the same. Release 1.0's configuration signs off with
the shared scripts in route 8 (above), and both release runs end **SIGNOFF
PASS**, 29 passed, at 06b6f32, which is tagged v1.1 (runs/route-8.rst, section
Release run).

The figures below are compact 3's. Targets not listed are met as in release
1.0's table, from the same sign-off groups (bench, coverage, mutants, gate
simulation, DRC and LVS).

| Target | Goal | Compact 3 | Source |
|---|---|---|---|
| Setup at SS, func and shift | met | met (func +74.8 ps, shift +40.6 ps; func TT +183.7, FF +242.2) | sign-off timing |
| Hold at SS and FF, both modes | met | met (+23.0 ps at SS, +5.1 at FF) | sign-off timing |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 315.7 ps at SS, 205.2 at FF; lanes 148.2 to 165.8; apb 141.7 | `make report-clock-tree` |
| Clock tree skew | 80 ps or less | core 67.1 ps at SS, 50.0 at FF; lanes 19.5 to 26.7; apb 7.6 | `make report-clock-tree` |
| Gray buses, 17 | 500 ps, 100 ps spread | 236.2 ps, 63.8 ps spread at SS; 123.9 ps, 39.7 ps spread at FF | `make report-gray` |
| SLVT share | 35% or less | 25.0% of 79,689 logic cells | `make report-cells` |
| Static IR drop | 3% or less | 2.45% (17.2 mV), worst at the lane RAM band | sign-off ir |
| DRC, LVS | no error beyond a stock block's | pass; 0 DRC violations, 32,602 markers in rules that stock blocks break too (not judged); 0 router violations | sign-off drc and lvs |
| Global routing overflow | 0 | 0 (32.3% of the resources; M5 18.9%, M7 11.3%) | compact 3 flow log |
| Port buffers within 6 um | all | 2,393 of 2,393, worst 3.05 um | `make handoff`, port buffer check |
| Timing models against the routed block | 10 ps | func 61 of 61 arcs within 0.3 ps, shift 66 of 66 within 0.4 ps, at SS, TT and FF | `make handoff` |
| Scan shift through 16 chains | pass | pass, 1,374 shift cycles, 13,231 of 13,231 scan flops on the chains | `make scan-sim` |
| Pass-through, two `core_clk` stages | 520 of 520 bits | 520 of 520 | `make pass-check` |
| Four-state reset, to the first failover request | no control output unknown | pass (epoch 1, map 68c at 1,700 ns) | `make xcheck` |
| Outline | die 22,550 to 22,850 um2 | die 210.8 x 107.7 um (22,703 um2), core 206.7 x 103.4 um, 69.6% utilization routed | sign-off size and goals |

The port buffers are packed onto the free legal sites nearest their pins and
held there from placement on (2a46bcb, 63c4f43). In compact 1 the legalizer
left 1,350 of them beyond 6 um in the 70% fences. The core tree's SRAM clock
pins join only the deepest register nets (2ddf0a2), which brought the core
skew from compact 1's 178.5 ps to 67.1 ps.

These flow changes are in scripts that release 1.0's outline runs too. The
rule chosen was to sign off release 1.0's outline again with them rather than
confine them to the derivative's settings: route 8 is that run.

## Functional ECO 1 (release 1.2)

Release 1.2 adds `FLAG_CAUSE`, a read-only register at 0x02C that holds, for
each lane, which of the five flag conditions held at the end of the last
scoring pass (specification, section Scoring; interface note, register map).
It is a late change made as an ECO on release 1.0's routed database, as a
block owner makes one after sign-off: `rtl/`, the released bench and the
scripts that build release 1.0's database are unchanged, and `make` still
rebuilds route 8. The RTL and bench changes are `eco/rtl.patch` and
`eco/tb.patch`, which make applies to copies under `build/eco1/src`, and the
level `spree_lhm_eco1` (signoff/spree_lhm_eco1.toml) signs off the patched
copies against release 1.0's limits and outline.

`eco/flag_cause.sh` puts the change on a copy of the frozen outline's
`6_final.odb`: 211 cells mapped from `eco/flag_cause_cells.v`, 45 of them scan
flops on a leaf buffer of their own, 15 fanout buffers, 5 repeaters and one
hold cell, on free sites next to the logic they connect, with every start
cell locked. The patch's nets and every signal net within 2 um of a new cell
are routed again, then the flow's ECO rounds measure both modes and repair
what misses, and the flow's finishing stage writes the GDS. The run record is
runs/eco-1.rst.

ECO 1 trial 3 (`make eco1-flow` and `eco1-finish` at 72d0466 on route 8's
database, then `signoff run signoff/spree_lhm_eco1.toml --record`) ends
**SIGNOFF PASS**, 29 passed, and runs/signoff.csv holds its figures for
`spree_lhm_eco1`. Release 1.2 is not signed off: its rule is one `make
signoff` from a clean checkout that signs off both levels (about 5.7 to 6.3
hours from route 8's stage times) and a release run on `spree_lhm_eco1`,
neither of which has been made.

| Target | Goal | ECO 1 trial 3 | Source |
|---|---|---|---|
| Cells added, removed, moved | 233 to 278, 0, 0 | 233, 0, 0 (none resized) | sign-off frozen and goals |
| Nets rerouted | 5,200 at most | 2,984 | sign-off frozen and goals |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass (46 changes allowed in the tree: 45 flops and their leaf buffer) | sign-off frozen |
| Equivalence with the patched RTL's netlist, and with the RTL | proved | pass | sign-off equiv, rtl |
| Bench and gate simulation of the patched bench | pass | 12 runs pass on the RTL and on both netlists | sign-off bench, gatesim |
| Setup at SS, func and shift | met | met (func +5.7 ps, the read path through the patch into `ack_rdata[4]`; shift +99.7 ps) | sign-off timing |
| Hold at SS and FF, both modes | met | met (func +23.2 ps at SS, +3.6 at FF; shift +23.7, +6.9) | sign-off timing |
| Static IR drop | 3% or less | 2.38% (16.6 mV) | sign-off ir |
| DRC, LVS | no error beyond a stock block's | pass; 0 DRC violations, 31,804 stock markers (not judged) | sign-off drc, lvs |
| Outline | unchanged | die 240.0 x 122.0 um (29,281 um2) | sign-off size and goals |

Our own checks pass on trial 3's database: clock trees (core 323.2 ps
insertion, 46.1 ps skew at SS), the 127 registers whose clock moved and the
45 new ones against hold at FF (25.16 ps and 8.14 ps at worst), Gray buses,
SLVT (24.8%), the scan shift through all 16 chains (chain 5 now 787 flops),
the four-state reset and the pass-through. The LEF abstract is route 8's,
byte for byte. `make handoff` on it passes every view check: the func and
shift models agree with the routed block within 0.4 ps at SS, TT and FF, and
all 2,393 port buffers lie within 3.04 um of their pins.

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` and the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Python 3, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, for `spree_lhm_eco1` the patched copies, the cause vectors against the model, `--only lock,design,bench` and `--early` on the patched RTL's netlist, and for both outlines the flow through placement with its checks, the floorplan check (and its failure on a damaged copy and on the other outline's values), and `signoff run --early` on the placed database |
| `make check` | lock, design, bench, coverage and mutants by `signoff` |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO stage and its further rounds included, then the full `signoff run` and our own checks; on release 1.0's outline also the functional ECO's chain beside it (`make eco1-signoff`: its build, sign-off, own checks and hand-off views); prints its run time; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make eco1-sources`, `eco1-synth`, `eco1-flow`, `eco1-finish` | release 1.2: the patched copies, their synthesis with release 1.0's settings, the ECO stage on a copy of release 1.0's final database, and its finishing, under `build/eco1` |
| `make eco1-sim TEST=scoring`, `eco1-bench`, `eco1-check` | one run or all twelve of the patched bench on the patched RTL, and `signoff run --only lock,design,bench` on `spree_lhm_eco1` |
| `make eco1-bench-released`, `eco1-bench-mutant` | the patched bench on release 1.0's RTL and on a one-line mutant of the patch (`ECO1_MUTANT_NAME=swap` or `late`); each must fail on a `FLAG_CAUSE` check |
| `make eco1-clock-moves`, `eco1-abstract`, `eco1-vectors` | in the ECO's build (`BUILD=build/eco1`): hold at FF of every register whose clock arrival moved and of the new ones; the LEF abstract against release 1.0's; the cause vectors against the model |
| `make sim TEST=lock` | one bench run, local Verilator build |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-round`, `flow-finish` | the flow to each stage under `build/flow` (`build/compact/flow` with `OUTLINE=compact`); a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make report-gray`, `report-clock-tree`, `report-cells` | Gray bus, clock tree and cell reports on the routed database, into `build/reports` |
| `make report-worst-setup` | the ten worst func setup endpoints at SS with their start and end units, for the run records |
| `make scan-sim`, `make xcheck` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL up to the first failover request |
| `make pass-check` | every one of the 520 pass-through bits runs through exactly two `core_clk` registers in the final netlist |
| `make formal-stop-seen`, `formal-stop-seen-trace`, `formal-stop-seen-damaged`, `formal-stop-seen-release`, `formal-stop-seen-release-before`, `formal-stop-seen-overflow` | the lane 3 stop-seen mutant against the RTL on the read sub-assembly: the unbounded proof (a listed miss: undecided after 90 minutes, and the overflow target shows that it cannot pass), the 62-step trace against the lane write side as frozen before finding 20, the check failing on a lane that never arms, the release schedule of design review finding 21 with no difference through step 160 on the current RTL and the step-99 difference on the copy before its fix, and the step-473 difference after an overflow |
| `make bench-clock-pause`, `bench-clock-pause-stuck` | the lane clock pause case of design review finding 20 alone, on the RTL and on the stuck-at-1 mutant (both pass) |
| `make bench-release-pause`, `bench-release-pause-before` | the lane release and pause case of design review finding 21 alone, on the RTL (passes) and on the lane write side before its fix (must fail) |
| `make handoff` | the hand-off views into `build/handoff`: GDS, LEF abstract, Liberty per mode and corner, netlists, SPEF, SDC per mode and corner, the Gray bus report and a manifest, each view checked, and the port buffer check |
| `make reports-damaged`, `scan-sim-damaged`, `scan-sim-damaged-se`, `xcheck-damaged`, `pass-check-damaged`, `check-floorplan-damaged`, `check-floorplan-other`, `handoff-check-damaged` | each own check run on a damaged input, where it must fail |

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
