ECO 1: the flag cause register on release 1.0's database
========================================================

Release 1.2 is no longer built this way: it is laid out afresh with the mends
of route 9 (route-9.rst). The ECO stage below and its make targets
(``eco1-synth``, ``eco1-flow``, ``eco1-finish``, ``eco1-clock-moves``,
``eco1-abstract``) run at 2aac107; the scripts stay in ``eco/``.

ECO 1 adds ``FLAG_CAUSE`` (0x02C, specification section Scoring) to release
1.0's routed block without rebuilding it. The RTL and bench changes are
``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies under
``build/eco1/src``. The layout change is the scripted stage ``eco/flag_cause.sh``
on a copy of the frozen outline's ``6_final.odb`` as ``make`` rebuilds it from
main, which is route 8's database: every flow stage of that build reported its
inputs unchanged against route 8's hashes.

The patch
---------

The health correlator gains 20 flops that hold the causes of lanes 0 to 3 until
lane 4 closes the pass, as ``pass_flags`` does, and the 25 flops of the
register, written in the cycle that writes the flags. The core registers read
them at word 0x00B. In the netlist the change is made at the D pins of
``ack_rdata[24:0]`` and ``ack_error``: the released next state is 0 and 1 for
that word, since it was unmapped, so the patch ORs the cause into the first and
clears the second there. Writes to 0x00B were already ignored by every register,
so ``write_access`` keeps its released logic.

``eco/flag_cause_cells.v`` describes those cells against the nets that release
1.0's netlist has (the flops' QN nets, ``core_reset`` and the D nets), and
``eco/flag_cause_cells.tcl`` maps them with Yosys onto release 1.0's LVT cells.
The equivalence check of the sign-off compares the result with the patched RTL
as release 1.0's synthesis builds it (``make eco1-synth``).

Runs
----

Each trial started from the same copy of route 8's ``6_final.odb`` and ran
``make eco1-flow ECO1_THREADS=10`` (trial 1), 12 (trial 2) or 14 (trial 3) in
this checkout, ``build/`` a link to a cache folder. Trial 3 is the recorded
run, with the scripts of 72d0466.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Routing
     - After the patch (func at SS and FF)
     - Outcome
   * - 1 (uncommitted)
     - 212 cells; 4,030 nets rerouted (317 of the patch, 3,713 beside it)
     - attempt 1 stopped after 34 min with DRT-1231 on
       ``u_health/power_total[19]/SI``; attempt 2 routed clean in 34 min
     - setup -3.8 ps, hold -1.6 ps, 132 slew misses
     - stopped in its repair round
   * - 2 (b627f75)
     - 227 cells, with 15 fanout buffers; 3,873 nets
     - one attempt, 35 min
     - setup +6.1 ps, hold -1.9 ps, 5 slew misses
     - stopped in its repair round (10 cells, 1,472 nets rerouted)
   * - 3 (72d0466)
     - 233 cells, with 5 repeaters and a hold cell; 3,629 nets
     - one attempt, 35 min, 0 violations
     - setup +5.7 ps, hold +3.6 ps, no slew miss; shift +120.3 ps and
       +5.3 ps
     - no repair round; ECO stage 2,653 s, finishing 370 s; SIGNOFF PASS

Trial 1 put all 45 scan enables on the scan enable net of the nearest old scan
flop, and synthesis had left the patch's enables and its reset input with 24 to
26 loads on one x1 output. The scan enable net read up to 457 ps of slew against
the 320 ps limit at the SE pins of old and new flops alike, and the setup miss was the reset
path into ``pass_cause[10]`` through an ``AND5x1`` with 10 loads. Trial 2 moved
every patch net with more than 8 loads onto buffers of at most 16 loads each,
and the new flops onto a scan enable net of their own.

Trial 2 still missed on two connections. ``alive_n[4]`` was taken from the QN
net of ``u_read_control/alive[4]``, 133 um from the compare stage, whose
356 ps of slew also reached three old loads of that net. And the scan chain
entered the new leaf's first flop from an old leaf with -1.9 ps of hold at FF.
Trial 3 drives each alive flag through a repeater placed beside its flop and
enters the new flops through one ``HB1xp67`` hold cell. Its patch needed no
repair round, so the flow's ECO rounds measured it clean and passed it on.

After the record, the stage's fanout buffering takes its nets in name order.
Trial 3 took them in the order of the database's object handles, which change
from run to run, so its buffer numbers could not be repeated. Two patch
sessions of the changed script gave the same database, and its cells stand
where trial 3's stood, with only the numbers of some fanout buffers and the
names of new nets differing.

Placement and clock
-------------------

The 45 flops sit together at the compare stage, 65.4 to 83.6 um in x and 72.0
to 90.6 um in y, on their own leaf buffer ``clkbuf_eco1_leaf_core_clk_m_regs``
(``BUFx12_ASAP7_75t_SL``). It hangs on ``clknet_6_13__leaf_core_clk_m_regs``,
the branch that drives the compare stage's leaf buffers, and the stage checks
that this branch reaches the register tree's root through buffers only. The
read logic sits by ``ack_rdata`` and the access word, and the repeaters by the
alive flags in read control. Legalization moved the new cells 2.67 um on
average and 10.39 um at most from their start points, and no start cell moved.
Scan chain 5 takes the new flops between ``u_health/error_rise[0]`` and
``u_health/compare_lane[1]`` and grows from 742 to 787 flops; the lane chains of
1,086 flops still set the shift length.

.. image:: eco-1-routed.png

The routed block with the new cells marked, drawn 1 um larger than they are:
flops red, logic blue, the leaf buffer black (``eco/picture.py`` on the final
GDS).

Before and after
----------------

Before is route 8's sign-off of the start database, after the sign-off of
trial 3 (``signoff run signoff/spree_lhm_eco1.toml -j 14 --record``, 2,121 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 8
     - ECO 1 trial 3
   * - cells added, removed, moved, resized
     - 
     - 233, 0, 0, 0 (goals: 233 to 278 added, none moved or removed)
   * - nets rerouted
     - 
     - 2,984 (goal 5,200 at most; the placed patch took the wires of 3,629)
   * - placed cells, cell area
     - 81,013, 11,071.7 um2
     - 81,246, 11,104.6 um2
   * - setup func SS, TT, FF
     - +51.9, +166.0, +228.3 ps
     - +5.7, +165.4, +228.0 ps
   * - hold func SS, FF
     - +23.0, +3.6 ps
     - +23.2, +3.6 ps
   * - setup and hold shift
     - +99.7 ps SS; +23.7 SS, +6.9 FF
     - +99.7 ps SS; +23.7 SS, +6.9 FF
   * - core tree, insertion and skew at SS; at FF
     - 323.3, 46.1 ps; 206.9, 36.0 ps
     - 323.2, 46.1 ps; 206.8, 35.9 ps
   * - power (workload)
     - 114.0 mW
     - 114.1 mW
   * - static IR drop
     - 2.38% (16.6 mV)
     - 2.38% (16.6 mV)
   * - DRC
     - 0, 32,025 stock markers
     - 0, 31,804 stock markers (not judged)
   * - wire length
     - 528,475 um
     - 532,516 um

The new worst func setup paths at SS are the patch's own: the release's read
multiplexer into ``ack_rdata[4]``, ``[14]`` and ``[9]`` through the ``AO21``
that ORs the cause in, at +5.7, +16.4 and +35.0 ps (``make
report-worst-setup``). The release's read path had +68.5 ps in route 8, and
the ``AO21`` and its wire take about 60 ps of it. Route 8's worst path,
``fec_data[52]`` at +51.9 ps, is unchanged. The worst hold at FF
is route 8's crossbar path (``check_data[218]`` to ``decide_data[218]``), and
the new leaf buffer moved no old endpoint below it.

The sign-off's lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 205 s
   PASS  frozen       7 of 7 items passed, 387 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  slack        42 of 42 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 1152 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spree_lhm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

Run on trial 3's final database in ``build/eco1`` with the ECO's variables
(``BUILD=build/eco1``, the patched RTL and reset bench), as ``make
eco1-signoff`` runs them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make report-clock-tree``
     - pass; core tree 7,473 registers (route 8: 7,428) and 12 SRAM pins,
       323.2 ps insertion and 46.1 ps skew at SS, 206.8 and 35.9 ps at FF
   * - ``make eco1-clock-moves``
     - pass; the clock of 127 old registers arrives 0.53 to 2.78 ps later at
       FF, the worst of them holding by 25.16 ps (25.89 before); the new
       flops hold by 8.14 ps at worst
   * - ``make report-gray``
     - pass; 17 buses, 163.4 ps and 66.4 ps spread at SS, 84.6 and 32.8 ps
       at FF
   * - ``make report-cells``
     - pass; SLVT 24.8% of 80,585 logic cells
   * - ``make scan-sim``
     - pass; 16 chains, chain 5 787 flops, 1,374 shift cycles, 13,276 of
       13,276 scan flops on the chains and every SE pin driven from
       ``scan_en`` through buffers (419, three of them the patch's)
   * - ``make xcheck``
     - pass on the patched RTL with the patched reset bench (first failover
       request at 1,700 ns, 0 errors). The released reset bench fails there
       on its read of 0x02C, which it takes for unmapped.
   * - ``make pass-check``
     - pass; 520 of 520 bits through two ``core_clk`` stages
   * - LEF abstract
     - byte for byte route 8's (19,311 lines)

The checks that must fail on a bad input failed: ``make eco1-clock-moves-damaged``
(a new flop given -1.00 ps), ``make eco1-vectors`` on a cause vector with one
bit changed, and ``make eco1-bench-released`` and ``eco1-bench-mutant`` (both
runs on release 1.0's RTL, ``test=scoring`` on the swap and late mutants).

Hand-off views
--------------

``make handoff`` in the ECO's build wrote every view from trial 3's database
and the sign-off's parasitics and checked each (2,904 s, status 0; manifest of
28 views at 7cebb59).

.. code-block:: text

   abstract: PASS: spree_lhm.lef: outline, 2404 pins on their edges and layers, M1 to M7 blocked, supply on M8 and M9
   netlist and spree_lhm.spef: PASS: the SPEF annotates every loaded net of the netlist
   port buffers: PASS: all 2393 port buffers within 6.00 um of their pins, the worst at 3.04 um
   model func_SS: PASS: spree_lhm_func_SS.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 0 absent from both
   model func_FF: PASS: spree_lhm_func_FF.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 0 absent from both
   model shift_FF: PASS: spree_lhm_shift_FF.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 40 absent from both
   manifest: 28 views (6 timing models), commit 7cebb5931aa7 with local changes

The local changes in the manifest are this record's documents, written while
the views were built. TT agrees within 0.4 ps in func and 0.3 ps in shift.
``make eco1-abstract`` then rebuilt release 1.0's abstract from the start
database and found the two equal (``PASS: the abstract equals release 1.0's
(19311 lines)``).

``make handoff-check-damaged`` on these views ended with status 0: every
damage failed its check as it should, the func model at ``pass_in[259]``,
the shift model at ``scan_in[9]`` and without the ``scan_out[3]`` arc, the
abstract, the SPEF in the netlist check and in the timing session, the shift
SDC without its D-pin cut, the hand-off without the SS shift model, and the
``fec_data[100]`` port buffer moved to 41.92 um from its pin.

Not done
--------

- The clean ``make signoff`` of both levels, which release 1.2 needs, and
  with it the time of each stage in one build (design review, finding E3).
  Trial 3 reused route 8's build, whose stages all reported their inputs
  unchanged, and its ECO, finishing and sign-off ran one after another by
  hand.
- ``signoff run --release`` on ``spree_lhm_eco1``.
- Trial 3's bench and CI ran before two later fixes to the bench copy and the
  CI target: the four-state reset bench is patched too (its copy made after
  the sign-off, whose bench runs do not read it), and CI's early run takes
  the netlist after the scan swap.
