# Spree-LHM

Spree-LHM is the receive-side lane health and wavelength failover monitor of one
400G port fiber (four 106.25 Gb/s wavelengths and a spare). It locks five
128-bit PHY lanes to their alignment markers, checks BIP-8, deskews the lanes
from their five recovered clocks into one 1.0625 GHz core clock through
64-word two-clock buffers, and restripes five physical lanes onto four logical
lanes into a 512-bit word for the FEC decoder. Beside the datapath it keeps a
96-sample health history per lane, fits error, laser bias and receive power
trends, and asks the far end to move a failing wavelength to the spare. It is
one flat block in ASAP7 with 12 SRAM macros and 81,843 placed cells (release
1.2, route 9).

![Routed block, M2 to M7](runs/routed.png)

The routed block (route 9, drawn from its final GDS): the pass-through's
vertical bus on M7 fills the east column, M6 carries the crossbar and health
logic across the north half, and the lane tiles lie along the south edge under
their RAM pairs. runs/placed.png shows an earlier placement (route 7) with one
colour per unit.

## Releases

A tag is not carried with main, so the releases are listed here.

| Release | Commit (tag) | Configuration | Signed off by | What changed |
|---|---|---|---|---|
| 1.0 | f0cabce (v1.0) | `spree_lhm`, the requirements' outline | route 7: `make signoff` at 4b9938c, SIGNOFF PASS (28 passed); `signoff run --release` at fd5f6a6, 29 passed | first release |
| 1.0.1 | 292684a (v1.0.1) | route 7's layout and a new hand-off | `make handoff` at 1ca1355 on route 7's database, every view check passing but the port buffer check (pending) | shift-mode timing models, port buffer check, proof of shift mode's false path to the scan flops' D pins |
| 1.1 | 06b6f32 (v1.1) | `spree_lhm_compact` (compact 3) and `spree_lhm` (route 8) | compact 3 and route 8, each a clean `make signoff` with SIGNOFF PASS (28 passed); `signoff run --release` at 06b6f32, 29 passed, for both | the compact outline derivative, and release 1.0's outline rebuilt with the scripts both share |
| 1.2 | not tagged | `spree_lhm_eco1`: release 1.0's RTL with eco/rtl.patch, laid out afresh in the frozen outline (route 9) | route 9: `make eco1-signoff` at 59c5a10 on its build, SIGNOFF PASS (29 passed), every own check and hand-off view passing; no clean `make signoff` and no release run yet | `FLAG_CAUSE` at 0x02C; lane lock after a lane reset; `MAP_STATUS` [20:17] after a core reset; shift timing of the registers behind the engines' clock gate (section Release 1.2) |

Compact 4 is main's build of release 1.1's compact configuration with release
1.2's shift constraints (section Compact outline derivative); it is signed
off, with a release run at 09968b7, but not tagged.

## Status

Release 1.2 is route 9: release 1.0's RTL with eco/rtl.patch, laid out afresh
in the frozen outline by the flow of 59c5a10 (`make eco1-flow FLOW_THREADS=14`,
runs/route-9.rst), then `make eco1-signoff SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record` on that build. Its sign-off ends **SIGNOFF PASS** for `spree_lhm_eco1`: 29 checks passed and none failed (antenna, rebuilt, levels, faults and record had nothing to judge), and `make eco1-signoff` ended with status 0 after 2,459 s. runs/signoff.csv holds its
figures for `spree_lhm_eco1`, and the table below comes from that run. Our own
checks and `make handoff` ran inside the same `make eco1-signoff`.

Route 9 was not one clean build: its tree stage ran again after each of two
changes to the shift constraints, and its ECO stage after the change to that
stage's session (runs/route-9.rst). Its stages match the files of 59c5a10. A
later change (9b74179) creates the engines' generated clock in the shift SDC
only once the chains are stitched, for CI's early sign-off of the placed
block. Its hash is an input of the tree stage, so `make eco1-signoff` at
9b74179 in a copy of route 9's build ran the tree stage and every later one
again: each database, from the tree stage's to the final one, came out byte
for byte equal to route 9's, and the GDS differs only in its time stamps. That
rebuild was stopped once its sign-off had started. A clean `make signoff` of
release 1.2 from an empty `build/` and its release run (`signoff run
--release`) have not been made, and release 1.2 is not tagged.

Still open, in signoff/pending as the project's own rows:

- The unbounded proof for the lane 3 stop-seen mutant (`make
  formal-stop-seen`) is a listed miss. The mutant is not equivalent (`make
  formal-stop-seen-overflow`, step 473 on the current RTL), but its one-cycle
  difference reaches the ports only at a join window boundary that the
  specification does not fix, so no bench case kills it (design review,
  finding 18). The mutant is not in the sign-off's draw.
- Release 1.0.1's port buffers: in route 7's views 198 of the 2,393 port
  cells stand beyond 6 um of their pins, the worst 31.7 um (`make handoff`,
  port buffer check). Routes 8 and 9 pass the check; no release of release
  1.0's layout with the fix has been made.

The shift constraints of releases 1.0 to 1.1 held `scan_en` at 1 at its port,
and OpenSTA passes no clock through a clock gate whose test enable is held at
1. The flow's shift timing and constraint check of routes 7 and 8 and of
compact 3, and the integrator's shift SDC of releases 1.0, 1.0.1 and 1.1,
therefore leave the 1,000 registers behind the health engines' clock gate
without a clock in shift, and a top timed flat with that SDC does not time
them. The tagged views keep that SDC; route 9 and compact 4 are built and
handed off with main's. The sign-off's own timing does time those registers
with either SDC: on compact 4's database it reports the same 2,000 shift setup
and hold endpoints on them with release 1.1's shift SDC as with main's, the
worst hold +23.0 ps at SS and +9.3 at FF (runs/compact-4.rst). Compact 4's
layout came out as compact 3's, so compact 3's sign-off figures include them;
routes 7 and 8 were not measured again.

| Target | Goal | Measured (route 9) | Source |
|---|---|---|---|
| Throughput (`bench_words_per_kcycle`) | 781 or more | 781.25 | sign-off bench |
| Rescore time from `telem_tlast` | 300 core cycles or less | within the bound of `test=scoring` on the patched RTL (265 ns to `irq` at the pin on release 1.0's RTL at 4253b2f) | bench `test=scoring` |
| Bench on RTL, gate simulation on both netlists | pass | 12 runs pass (22 of 22 bench items); each passes on the synthesized and the final netlist (24 of 24 gate simulation items) | sign-off bench and gatesim |
| Restripe, no lost or repeated word | pass | `test=restripe` passes on the RTL and on both netlists | sign-off bench and gatesim |
| Lane lock after a lane reset at slip 0 | 2 marker periods | locked 640.9 to 679.0 ns after the reset or the first word, within 616.8 ns and 80 ns for the status read, in the three phases that took about 130 periods before | bench `test=reset_lane` |
| `MAP_STATUS` [20:17] after a core reset alone | epoch of the last request | pass, after a committed request and after a cut one | bench `test=reset_core` |
| Coverage | 90% of lines and branches | 99.8% and 99.75% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 100% and 100% | sign-off mutants |
| Setup at SS, func | met | met (worst +10.3 ps, the `FLAG_CAUSE` read path into `ack_rdata[13]`; TT +141.7, FF +213.1) | sign-off timing |
| Hold at SS and FF, func | met | met (+22.8 ps at SS, +3.7 at FF) | sign-off timing |
| Setup and hold in shift | met | met (setup +75.8 ps at SS; hold +22.8 at SS, +3.7 at FF); the 1,000 registers behind the engines' gate hold by +22.8 ps into and +33.2 ps out of them at SS, +9.2 and +10.0 at FF | sign-off timing; `make report-shift-gated` |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 340.1 ps at SS, 220.6 at FF; lanes 146.5 to 163.7; apb 147.8 | `make report-clock-tree` |
| Clock tree skew | 80 ps or less | core 65.9 ps at SS, 56.4 at FF; lanes 19.4 to 24.1; apb 24.1 | `make report-clock-tree` |
| Gray buses, 17 | 500 ps, 100 ps spread | 239.5 ps, 84.5 ps spread at SS; 114.9 ps, 50.4 ps spread at FF | `make report-gray` |
| SLVT share | 35% or less | 23.4% of 81,182 logic cells | `make report-cells` |
| Static IR drop | 3% or less | 2.36% (16.5 mV), with ideal supply at the M9 pins | sign-off ir |
| DRC, LVS | no error beyond a stock block's | drc and lvs pass; 0 DRC violations, 31,135 markers in rules that stock blocks break too (not judged); 0 router violations | sign-off drc and lvs |
| Global routing overflow | 0 | 0 (26.9% of the resources) | route 9 flow log |
| Scan shift through 16 chains | pass | pass, 13,281 scan flops, 1,375 shift cycles, lengths 375 to 1,087 | `make scan-sim` |
| Pass-through, two `core_clk` stages | 520 of 520 bits | 520 of 520 | `make pass-check` |
| Four-state reset, to the first failover request | no control output unknown | pass (epoch 1, map 68c at 1,700 ns) | `make xcheck` |
| Ports, pins, pin order, outline against release 1.0 | unchanged | 0 changes in each | sign-off frozen |
| Outline | fixed at RTL freeze | die 240.0 x 122.0 um (29,281 um2, goal 29,250 to 29,300), core 235.9 x 117.7 um, 54.3% utilization | sign-off size and goals |
| Port buffers within 6 um | all | 2,393 of 2,393, worst 3.04 um | `make handoff`, port buffer check |
| Timing models against the routed block | 10 ps | func 61 of 61 arcs within 0.4 ps, shift 66 of 66 within 0.4 ps, at SS, TT and FF | `make handoff` |

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off's own `clock_skew_ns` reads 364 ps. That is the spread of
`scan_clk` across all seven trees in shift; the skew target applies to each
tree, and our clock tree report gives it per tree with the SRAM clock pins
(floorplan note, section Sign-off's skew figure).

## Release 1.2

Release 1.2 changes release 1.0's block in three places, each a patch to the
locked RTL and bench that make applies to copies under `build/eco1/src`
(eco/rtl.patch, eco/tb.patch). The level `spree_lhm_eco1`
(signoff/spree_lhm_eco1.toml) signs off the patched copies against release
1.0's limits and outline.

- `FLAG_CAUSE`, a read-only register at 0x02C that holds, for each lane, which
  of the five flag conditions held at the end of the last scoring pass
  (specification, section Scoring; interface note, register map).
- Lane lock after a lane reset. The aligner's previous word has no reset, so
  the first word after a lane reset was paired with the word from before it.
  A lane at slip 0 then hunted through all 128 slips, about 130 marker periods
  instead of 2, when the last word before the reset was a marker or the
  stream restarted on the word after one. A flag that the lane reset clears
  and the first valid word sets keeps that word out of the aligned stream and
  the hunt count.
- `MAP_STATUS` [20:17] reads the failover controller's last requested epoch,
  which a core reset alone keeps, instead of `fov_req_epoch`, which it clears.

The shift constraints change with it, on both outlines and in the
integrator's shift SDC. They held `scan_en` at 1 at its port, and the timer
passes no clock through a clock gate whose test enable is held at 1, so the
1,000 registers behind the health engines' gate had no clock in shift in the
flow's and the hand-off's timing, and the flow's constraint check skipped
them. `scan_en` is now held at the scan flops' SE pins, the gate's output
carries the generated clock `scan_clk_engines`, and the check fails on any
unconstrained endpoint (`make flow-check-damaged` in CI shows it failing on
the old form). `make report-shift-gated` times shift setup and hold into and
out of every gated register.

The bench's `reset_lane` run resets the spare lane at slip 0 in the three
phases that failed, and `reset_core` reads `MAP_STATUS` after a core reset;
both fail on release 1.0's RTL (`make eco1-bench-released`) and pass on the
patched RTL. The design review lists the three faults as R1 to R3.

`FLAG_CAUSE` was first put on route 8's routed database as a functional ECO
(ECO 1 trial 3, runs/eco-1.rst). With the two RTL mends and the new shift
constraints the whole block is laid out again instead, so the ECO stage
(eco/flag_cause.sh and the scripts it calls) is no longer built or run in CI;
its make targets run at 2aac107. The ports, pins, pin order and outline stay
release 1.0's: the sign-off's frozen check compares them with release 1.0's
floorplan, which `make eco1-signoff` builds beside release 1.2.

## Earlier releases

Release 1.0 is route 7, built once by `make signoff FLOW_THREADS=14
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone of 4b9938c with
`build/` empty. Its sign-off ends **SIGNOFF PASS**: 28 checks passed and none
failed (frozen, antenna, rebuilt, levels, faults and record had nothing to
judge). runs/route-7.rst gives its figures. Our own checks (Gray buses, clock trees, the SLVT share, the scan shift, the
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
(release 1.1, `make OUTLINE=compact`, below), which signs off in compact 3 and, on
main, in compact 4. Its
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
keep route 7's layout and views.

Release 1.0's RTL is frozen, and the outline with it (die 240.006 x 122.003 um, core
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

| View check on route 9 (release 1.2) | Result |
|---|---|
| func models SS, TT, FF | 61 of 61 arcs within 10 ps; worst 0.3, 0.4, 0.3 ps |
| shift models SS, TT, FF | 66 of 66 arcs within 10 ps; worst 0.4, 0.3, 0.3 ps |
| port buffers within 6 um | 2,393 of 2,393, worst 3.04 um |
| abstract, netlist and SPEF | pass |

`make handoff` on route 9 took 1,199 s and wrote 28 views. `make
handoff-check-damaged` on route 9's views, run after the sign-off, fails each
check on its damaged input (a model arc, a dropped arc, the abstract, the SPEF,
the shift SDC, the manifest and a port buffer).

The shift models hold `scan_clk` alone, with the insertion of the whole shift
tree on its pin. The registers behind the engines' clock gate are clocked by
`scan_clk_engines`, which the shift SDC creates on the gate's output. In shift the D pins of the scan flops are
cut as false paths, since `scan_en` holds SE at 1. `make scan-sim` proves this
on the final netlist: all 13,281 scan flops of route 9 lie on exactly one of the 16
chains, and every SE pin is driven from `scan_en` through buffers only.

## Compact outline derivative

`make OUTLINE=compact` builds the same frozen netlist at 65% starting
utilization instead of the requirements' 50%: die 210.816 x 107.693 um
(22,704 um2, 22.5% smaller), both ring RAMs in the east column under the
pass-through bus, fences at 70% and the M5 and M6 straps at 4.32 um. It builds
into `build/compact` and signs off with signoff/spree_lhm_compact.toml.

Release 1.1 is compact 3: `make signoff OUTLINE=compact FLOW_THREADS=14
SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone of 577c102 with
`build/` empty (runs/compact-3.rst), **SIGNOFF PASS** for `spree_lhm_compact`
with 28 checks passed. Its release runs (`signoff run --release` on its
database) end **SIGNOFF PASS**, 29 passed, record 17 of 17, at ea6007b,
85966b5 and 06b6f32, which is tagged v1.1 together with route 8 (above).

Compact 4 is main's build of the same configuration, with release 1.2's shift
constraints (section Release 1.2): `make signoff OUTLINE=compact
FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone
of 9ead35b with `build/` empty (runs/compact-4.rst). Its sign-off ends
**SIGNOFF PASS** for `spree_lhm_compact`, 27 checks passed and none failed;
the lock check had nothing to compare where the clone stood, and passes at
the same commit in the main checkout. Every own check, `make
report-shift-gated` among them, and `make handoff` pass on it. Its layout came
out as compact 3's (the same routing passes, wire and picture), and of the 15
figures in runs/signoff.csv only `timed_endpoints` changed (43,790: the
gate's test enable is now timed). Its release run (`signoff run --release`
at 09968b7 on its database, with those figures committed) ends **SIGNOFF
PASS**, 29 passed, the lock check among them and the record 17 of 17.

The figures below are compact 4's. Targets not listed are met as in release
1.0's table, from the same sign-off groups (bench, coverage, mutants, gate
simulation, DRC and LVS).

| Target | Goal | Compact 4 | Source |
|---|---|---|---|
| Setup at SS, func and shift | met | met (func +74.8 ps, shift +40.6 ps; func TT +183.7, FF +242.2) | sign-off timing |
| Hold at SS and FF, both modes | met | met (+23.0 ps at SS, +5.1 at FF); the 1,000 registers behind the engines' gate hold by +23.0 ps into and +31.3 ps out of them at SS, +9.3 and +9.4 at FF | sign-off timing; `make report-shift-gated` |
| Clock tree insertion, registers and SRAM pins | 350 ps or less | core 315.7 ps at SS, 205.2 at FF; lanes 148.2 to 165.8; apb 141.7 | `make report-clock-tree` |
| Clock tree skew | 80 ps or less | core 67.1 ps at SS, 50.0 at FF; lanes 19.5 to 26.7; apb 7.6 | `make report-clock-tree` |
| Gray buses, 17 | 500 ps, 100 ps spread | 236.2 ps, 63.8 ps spread at SS; 123.9 ps, 39.7 ps spread at FF | `make report-gray` |
| SLVT share | 35% or less | 25.0% of 79,689 logic cells | `make report-cells` |
| Static IR drop | 3% or less | 2.45% (17.2 mV), worst at the lane RAM band | sign-off ir |
| DRC, LVS | no error beyond a stock block's | pass; 0 DRC violations, 32,602 markers in rules that stock blocks break too (not judged); 0 router violations | sign-off drc and lvs |
| Global routing overflow | 0 | 0 (32.3% of the resources; M5 18.9%, M7 11.3%) | compact 4 flow log |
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

## Using it

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` and the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the pictures, Python 3, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants` on release 1.0's sources, for `spree_lhm_eco1` the patched copies, the cause vectors against the model and `--only lock,design,bench`, and for release 1.2 in the frozen outline and release 1.1 in the compact one the flow through placement with its constraint check (and its failure on shift constraints without the gated clock), the floorplan check (and its failure on a damaged copy and on the other outline's values), and `signoff run --early` on the placed database |
| `make check` | lock, design, bench, coverage and mutants by `signoff` |
| `make signoff` | the whole flow from a clean checkout to GDS, the ECO stage and its further rounds included, then the full `signoff run`, our own checks and the hand-off views; on the frozen outline this is release 1.2 (`make eco1-signoff`, with release 1.0's floorplan built beside it for the frozen check); prints its run time; `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make eco1-sources`, `eco1-flow` | release 1.2: the patched copies under `build/eco1/src`, and the flow on them to GDS under `build/eco1/flow` |
| `make eco1-sim TEST=scoring`, `eco1-bench`, `eco1-check` | one run or all twelve of the patched bench on the patched RTL, and `signoff run --only lock,design,bench` on `spree_lhm_eco1` |
| `make eco1-bench-released`, `eco1-bench-mutant` | the patched bench on release 1.0's RTL, where `scoring` and `apb` must fail on a `FLAG_CAUSE` check, `reset_lane` on lock after a lane reset and `reset_core` on the epoch of the last request; and on a one-line mutant of the `FLAG_CAUSE` patch (`ECO1_MUTANT_NAME=swap` or `late`), where `scoring` must fail |
| `make eco1-vectors` | the cause vectors of the scoring cases against the reference model |
| `make sim TEST=lock` | one bench run, local Verilator build |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-round`, `flow-finish` | the flow to each stage under `build/flow` (`build/compact/flow` with `OUTLINE=compact`); a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make flow-check`, `flow-check-damaged` | the constraints of both modes on the placed database (no unmatched name, no unconstrained endpoint), and the failure of the check on shift constraints without the engines' gated clock |
| `make report-gray`, `report-clock-tree`, `report-cells` | Gray bus, clock tree and cell reports on the routed database, into `build/reports` |
| `make report-worst-setup` | the ten worst func setup endpoints at SS with their start and end units, for the run records |
| `make report-shift-gated`, `report-shift-gated-damaged` | shift setup and hold into and out of every register behind the engines' clock gate, at SS and FF, and the report's failure when the gate's clock is missing |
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
