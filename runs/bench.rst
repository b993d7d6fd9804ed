Bench
=====

Hang bound
----------

An intermediate RTL once hung on a large pyramid level while the bench passed. The bench's watchdog only fails a run that makes no progress at all for 1 ms (3 ms in the workload), and any word sent or record taken counts as progress, so a level that closes late but within that time is not seen.

Every level's closing record now has a bound of clk_core cycles with det_ready high, counted from the end of the operation that sent the level's last word or from the previous closing record. The case generator writes it into the stimulus from the reference model's result for the level: 20 cycles for every tree that a group of the level's last six window rows evaluates, three cycles a column, one a detection and 2000 for the pipelines. The Testbench document, section Checks, gives the rule, and the generator gives the derivation. Over the ten runs the bounds lie between 2,000 and 16,349 cycles, 5,863 for the 480x288 level of the workload.

``make hang-check`` applies ``tests/mutants/level_stall.patch`` to a copy of the RTL. The copy closes every level 480 pixels wide 65,536 cycles (0.57 ms) after it is due, which stalls only the first level of the workload.

::

   bench: test=workload failed in 5.2 s
       case 2, 146150 words sent, 3 records taken, at 1969.600 us
       BENCH FAIL no closing record within 5863 clk_core cycles with det_ready high after its level ended; next expected is entry 3, end of level 0 with 3 detections (busy 0)
   MUTANT CAUGHT level_stall

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench before the hang bound
     - Bench with the hang bound
   * - copy with level_stall.patch, workload run
     - BENCH PASS, tree_cycles 4.74
     - BENCH FAIL on the hang bound at 1969.6 us
   * - frozen RTL, ten runs
     - all pass
     - all pass

The largest share of a bound that a closing record used on the frozen RTL, as printed by each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Share
   * - workload
     - 13.5%
   * - pyramid
     - 15.3%
   * - pixel_rate
     - 19.5%
   * - config
     - 15.2%
   * - backpressure
     - 13.0%
   * - resets
     - 11.2%
   * - reset_sweep, both seeds
     - 8.0%
   * - malformed
     - 9.2%
   * - conflicts
     - 15.7%

The bound adds one stimulus operation for each closing record and no simulated time. The "before" column ran the bench of the previous commit from an exported copy of tb/ and tests/ on the same patched RTL. The other ``pixel_rate`` levels 480 pixels wide also stall under the patch, where the run then fails first on the pixel-rate check, so the target runs the workload alone.

Parser records behind a full detection queue
--------------------------------------------

A level-error record of a header out of range, a configuration-error record or a pixel-reset record could leave after records of later levels. The case: 15 detections and the end-of-level record of an 88x64 level fill the 16 places of the detection queue while det_ready is low, a level header 481 pixels wide follows, then a 32x64 level with one detection, and det_ready rises 250 us later. The block sent the detection and the end-of-level record of level 2 ahead of the level error of level 1, at LANES = 6 and at LANES = 10.

The detection queue served the tree engine first (er_ready = ~full, pr_ready = ~full & ~er_valid). The parser offers such a record only after the last earlier closing record has entered the queue, so while its record waited for a free place, every engine record that took the place first belonged to a later level. Commit 2af858c serves the parser first. The specification, section Detection queue, and the interface, section Record order, state the rule.

The bench caught only part of it. A detection is matched past outstanding records, so at LANES = 6 a 64x64 level 2 passed, its parser record arriving after the six detections of the engine's output buffer. The run ``queue_order`` now holds the case with a 32x64 and a 64x64 level 2, for a header out of range, a configuration header of target 3 and a pixel reset after a 62 us pause, and a new check fails any record that arrives ahead of such a parser record. ``make order-check`` applies ``tests/mutants/parser_after_engine.patch`` (the engine first again) at 6 and at 10 lanes::

   bench: test=queue_order failed in 1.3 s
       case 1, 11807 words sent, 17 records taken, at 410.900 us
       BENCH FAIL got detection level 2 x 0 y 0 score -9 ahead of entry 16, level error 1 with 0 detections (busy 0)
   MUTANT CAUGHT parser_after_engine

.. list-table::
   :header-rows: 1

   * - RTL
     - queue_order, LANES = 6
     - queue_order, LANES = 10
     - other ten runs
   * - engine first (before 2af858c)
     - fails in all six cases on the new check, in cases 1, 3 and 5 on the earlier checks as well
     - fails in all six cases, on the earlier checks as well
     - pass
   * - parser first (2af858c)
     - pass, 2,672 us simulated
     - pass, 2,672 us simulated
     - pass

The eleven runs simulated 17.5 ms at the time. In the landing checks of commit 8546e58, run at three jobs beside a layout run, sign-off's bench check took 98 s and noted that the runs took 51 s in all, over the 40 s that ``design.json`` gives them.

Level start with both level places taken
----------------------------------------

The feature store holds two levels, the one being scored and the next. A level start may enter only while the second place is free, or once the first level has ended with the second free. The filter bank's tokens come in stream order, so a start always follows the end of the level before it, and only a start that arrives while the first level is still scored and the second place holds an ended level tells the rule apart from one that also accepts the start then. No run made that case: a level 64 pixels high fills 16 of the 17 ring slots, and every run either drained the detection queue or gave the first level so few detections that it closed before a further level started.

``backpressure`` now holds it (case 3). det_ready is low from the start of a 96x64 level whose 17 windows all pass, so the level fills the queue and the engine stops inside it after its last row is written. A level cut with no pixel takes the second place, and the start of a 32x64 level must wait until det_ready rises 250 us later. ``make start-check`` applies ``tests/mutants/start_ready.patch``, which accepts the start once the first level has ended whatever the second place holds (line 100 of ``rtl/feature_store.v``), and passes only when the run fails on the lost closing record::

   bench: test=backpressure failed in 3.8 s
       case 3, 51906 words sent, 162 records taken, at 1244.907 us
       BENCH FAIL got end of level 9 with 1 detections (busy 1379), expected entry 161, level error 8 with 0 detections (busy 0)
   MUTANT CAUGHT start_ready

On the design's RTL the run passes, 1,248.0 us simulated (830 us before the case), with closing records at most 13.0% of their hang bounds. The landing checks run ``make start-check``.

Run time
--------

The ten runs simulate 14.8 ms together (14,806.6 us by the runs' own last lines), unchanged by the hang bound. Their run time was measured on this machine, which has 15 cores and was shared with other work throughout, so every figure below carries the load average at the time.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Runs at a time
     - Load average
     - Bench time
   * - ``tests/bench.sh``, Verilator at -O1
     - 1
     - 4.2 at the start, 8.9 at the end
     - 27.5 s of processor time for the ten runs (7.0 s for the workload), 43 s in all with the 15 s build
   * - ``signoff run ... --only lock,design,bench -j 2``
     - 2
     - 9.4 to 11.6
     - 36.7 s for all runs, 37 s for the bench check
   * - landing checks, ``--only lock,design,bench,mutants,coverage -j 2``
     - 2
     - 12 to 16, with two proofs running
     - 34.5 s for all runs, 123 s for the bench check
   * - draws 2 and 3 side by side, ``-j 2`` each
     - 2 and 2
     - 9 to 16
     - 48.7 s and 45.7 s for all runs

The single-run figure gives about 0.54 ms of simulated time per processor second. Sign-off's sum of run times stays under the 40 s that ``design.json`` gives the bench while no more than one sign-off run uses the machine besides other work, and exceeds it (46 s to 49 s) when two draws run at once. A quiet machine was not available, so no figure without load was measured.
