Non-finite flag bench
=====================

Release 1.6 adds ``ERROR.NONFINITE``, set by every row result beat with an infinite or NaN value that the host takes. The RTL change is the ECO's patch on release 1.5's ``rtl/top``, which ``make eco-rtl`` applies in ``build/eco/rtl``. This record covers the bench, the model and the project tests for it, at commit 75e1636 (bench and cases from fd75c2b).

The model sets the bit for every row result with an all-ones exponent, and the regenerated cases expect it in runs ``special`` and ``random``, whose rows include infinities and NaNs. The new run ``nonfinite`` and the reads added to ``random`` are described in *Roding-SpMV verification*, sections Runs and Reads while rows stream. In short:

- a segment of finite rows only, with each exponent bit clear in turn, after which ``ERROR`` must read zero,
- 14 segments of one infinite or NaN row each, from operands, products, shares and row sums of both signs, each followed by a read and a clear,
- 64 trials of ``NONFINITE`` against its clear, a write or a read of ``ERROR`` against a row beat taken 0 to 31 cycles after a ``reg_clk`` edge,
- reads of ``ERROR``, ``NNZ_COUNT``, ``ROW_COUNT`` and ``MATRIX_COUNT`` while one-record rows stream, and of ``WINDOW_COUNT`` across each of 12 swaps, each read checked against bounds from the model's beats taken by the host (*Roding-SpMV design review*, row 20).

Release 1.5's RTL
-----------------

The bench was run on release 1.5's top by a copy of ``designs/spmv_top.json`` that reads ``rtl/top/*.sv`` in place of ``build/eco/rtl/top/*.sv`` and a copy of ``signoff/spmv_top.toml`` that names it (``signoff run build/r15/spmv_top.toml --only design,bench -j 3``). Four runs fail, and the other eight pass:

.. code-block:: text

   FAIL  bench        12 of 16 items passed, 34 s
           fail run/test=special: BENCH FAIL register ERROR (08) reads 00000000, expected 00000008, after: segment 0: 207 beats, 256 vector beats and 86 results in 494 cycles
           fail run/test=random,seed=1: BENCH FAIL segment 0: ERROR reads 00000000 after a non-finite row
           fail run/test=random,seed=2: BENCH FAIL segment 0: ERROR reads 00000002 after a non-finite row
           fail run/test=nonfinite: BENCH FAIL register ERROR (08) reads 00000000, expected 00000008, after: segment 1: 1 beats, 0 vector beats and 4 results in 36 cycles

The same was done with release 1.6's top with ``tests/cases/bench/read_data_bit3_free.patch`` applied, in which ``read_data[3]`` loads in every cycle instead of only when a read is performed (the fault of row 20 of *Roding-SpMV design review*). Three runs fail:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 34 s
           fail run/test=random,seed=1: BENCH FAIL segment 0: ROW_COUNT reads 87 while rows stream, expected 95 to 97 and not below 62
           fail run/test=random,seed=2: BENCH FAIL segment 0: ROW_COUNT reads 84 while rows stream, expected 86 to 96 and not below 80
           fail run/test=nonfinite: BENCH FAIL ERROR.NONFINITE trials do not reach both sides of the access, after: segment 14: 2 beats, 0 vector beats and 4 results in 36 cycles

A Verilator build of the bench whose ``NONFINITE`` trials do not fail, and which reads one register only in the streaming segment, showed that each counter alone catches that fault in run ``nonfinite``: ``NNZ_COUNT`` reads 188 against 173 to 187, ``ROW_COUNT`` 171 against 161 to 169, ``MATRIX_COUNT`` 87 against 94 to 98 and ``WINDOW_COUNT`` 15 against 7 to 8. The ``WINDOW_COUNT`` reads first missed the fault, since a swap rarely fell between a read's access and its capture, and were then raised at beat 241 of each window (swap 7 cycles after the last vector beat, access 2 cycles before to 4 cycles after it, capture 21 cycles after the access). Two mutants of the new logic were also made by hand in ``spmv_collect_out.sv``. The exponent test without bit 52 fails ``nonfinite`` in its finite segment (``ERROR`` reads 0x08, expected 0), and ``nonfinite_sent`` without ``taken`` fails the ``NONFINITE`` trials. Every other run passes on both.

Release 1.6's RTL
-----------------

==========================================  =============================  =============================
Check                                       release 1.5 (README)           release 1.6, commit 75e1636
==========================================  =============================  =============================
bench runs, top and lane configurations     11 of 11                       12 of 12
mutants caught, lane (all, control)         27 of 30, 19 of 20             27 of 30, 19 of 20
mutants caught, top (all, control)          29 of 30, 17 of 20             29 of 30, 17 of 20
lines and branches, lane                    99.5%, 99.4%                   99.5%, 99.4% (403 of 405, 180 of 181)
lines and branches, top                     99.2%, 99.2%                   99.2%, 99.2% (1,180 of 1,189, 487 of 491)
==========================================  =============================  =============================

The figures come from ``signoff run signoff/spmv_lane.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/lane-function`` (2.8 min) and the same for ``spmv_top`` (``build/ci/top-function``, 8.0 min), after ``make eco-rtl``. The survivors are lane 12, 20, 26 and 104 and top 18, 93, 96 and 113, each argued in *Roding-SpMV verification*, section Mutants, and neither draw took a mutant from the ECO's logic. Run ``nonfinite`` takes 0.13 s. ``make test`` passes (27 model tests, gather latency 9 cycles, four-state check), and so do ``tests/unit/top``, ``tests/unit/collect``, ``tests/unit/front``, ``tests/unit/arith/run.py csum`` and ``tests/gating`` (all 12 runs). ``FAULT=tests/cases/gating/reset_hold_stuck.patch tests/gating/run.sh workload`` still fails (vector broadcast open 30.00 points longer, limit 15). ``scripts/ci.sh``, run on three cores (``taskset -c 0-2``) on the same tree with only comments of the bench changed, ends ``10 passed, 0 failed`` in 19.5 min, with the same mutant and coverage figures.

The collector's unit test did not build before this change, because its file list lacked ``spmv_retire.sv``, which the row sum instantiates. It now reads the top from ``build/eco/rtl`` with that file and counts ``nonfinite_sent`` against rows with an infinite share.

Not checked
-----------

- The gate-level runs of the bench (``gatesim``) were not run, since this checkout holds no synthesized or final netlist. They belong to the ECO's sign-off runs.
- ``lock`` had no locked copy to compare with in this checkout and was judged not applicable.
- That ``u_regport/u_core/error_flags[3]`` exists in release 1.5's netlist was not checked here, for the same reason.
- A closing beat cannot be given a non-finite value, so that it never sets the bit is shown by construction only. NaN results are always the canonical positive NaN, so only NaN operands come in both signs.
- The lower bound of ``NNZ_COUNT`` during a read counts the records of rows already returned, so a read low by less than the records in flight passes. The reads of ``WINDOW_COUNT`` straddle a swap only while the swap comes 7 cycles after the last vector beat.
