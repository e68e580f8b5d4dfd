Mutants 1: first mutant run, and the RTL that Yosys read differently
====================================================================

``make check`` (``signoff run --only lock,design,bench,mutants``) on the first
complete RTL and bench.

First attempt: the RTL as Yosys reads it failed
-----------------------------------------------

The tool runs every bench run on the RTL as its Yosys front end reads it before
it plants any mutant. The scoring run failed there, while it passed on the
source RTL::

    error run: with no mutant on, run test=scoring of spree_lhm_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL 31543.800 ns [scoring] case ramp pass 0: LANE_SCORE_1
    00000000, model 00000174

Every lane score read 0, while every flag matched the model, so the fit itself
was right and only the score register was wrong. That register was written
with a part-select whose base was a register (``lane_score[32*compare_lane +:
32] <= ...``), the only such write in the RTL. We first suspected the engines'
clock gate and removed it, which changed nothing, so the gate was restored. The
write was then made lane by lane with a constant base, and the run passed on
both forms of the RTL.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 22 of 30 (73.3%), one more proved equivalent
     - 85%
   * - control logic
     - met
     - 70%

Survivors and the test each asks for:

- a commit with the lane of logical lane 1 missing its marker (three-of-four
  term of the commit majority);
- a word that matches 4 or 5 marker bytes, and markers damaged in other bytes
  (marker match threshold and its byte counts);
- lock at slips of 16 to 31 and of 64 and above (slip register bits);
- exact ``LANE_ERRORS`` on every lane;
- an overflow of a running lane, and a lane that must not re-arm before it has
  seen the stop request;
- scan-mode clock selection in a lane's clock mux;
- a pending map that holds lane 4;
- ``pass_count`` bit 11, which needs 2,048 passes and is left to the bars.

The miss stood in ``signoff/pending`` until the bench caught them.

Third attempt, with the survivor tests
--------------------------------------

The bench gained the tests listed above. All runs still pass on the RTL (6.6 s
of processor time in all).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 28 of 30 (93.3%), one more proved equivalent
     - 85%
   * - control logic
     - 19 of 20 (95%), two more proved equivalent
     - 70%

Still surviving, and listed here as weaknesses of the bench:

- ``pass_count`` bit 11 stuck at 0 (2,048 passes).
- ``lane_write`` stop-seen term stuck at 1 in lane 3. Read control raises the
  stop request within a few core cycles of every stop, long before the next
  marker could start a lane that re-armed early, so no test at the ports has
  told it apart yet.
- ``lane_write`` ``take`` inverted in the overflow check of lane 4. The skew run
  overflows running lanes, but lane 4 alone of the tool's draw survives, so the
  overflow test does not yet reach that lane as a running lane.
