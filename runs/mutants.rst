Mutants
=======

``signoff run signoff/harmonium.toml --only lock,design,bench,mutants`` at the default draw and with ``--seed 2`` and ``--seed 3``, after the tree engine moved to registered bank requests. Before this record the default draw failed the bar with 24 of 30 caught.

The bench then gained two cases and one check:

* ``conflicts`` scores two wide levels with 24 trees that bin every filtered channel in steps of 4, while the first rows of a narrow level are written behind them and det_ready stalls fill the detection queue, and then sends a tree-count packet and one more level.
* ``pixel_rate`` scores 200x64 then 40x64 with 80 trees that read channels 0 to 4 at every dy, so that the narrow level's first cells wait for the read-back of the wide level.
* Every run requires det_valid low at the first clk_core edge of a core reset that began before that edge.

The ten runs now simulate 14.5 ms (13.7 ms before). Sign-off's bench check reported 40 to 43 s for all runs in the three runs below, on a machine with a load average of 10 to 12, against 41 s before the change under the same load. Scaled by simulated time, the 27 s measured earlier on a quiet machine become about 29 s, but the machine was never quiet during this work, so that figure was not measured.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all, before
     - Caught, all, after
     - Caught, control, after
     - Survivors after
   * - default
     - 24 of 30
     - 26 of 30
     - 20 of 20
     - 3, 4, 13, 25
   * - seed 2
     - 24 of 30
     - 26 of 30
     - 18 of 20
     - 7, 15, 20, 27, 101, 107
   * - seed 3
     - 28 of 30
     - 29 of 30
     - 19 of 20
     - 31, 97

The seeds' "before" runs already had the write-queue case of ``conflicts``, without its det_ready stalls. All three draws pass the bars. Survivor 28 of the default draw (``u_tree_engine.group[3].fresh`` never reset) was proved equivalent by the tool in the run after the change and replaced.

Default draw
------------

* 3, bit 6 of lane 4's address mask for bank 2 inverted in the served test of its root word. The lane then compares its root address with bank 2's granted address bit 6 ORed in (root in another bank), or with that bit removed (root in bank 2). A wrong "not served" only sends the root to the second read, so it costs time. A wrong "served" needs the root's bank to read the address exactly 64 below the root's, for another request in the same cycle, while bank 2 reads an address with bit 6 set (or bank 2 to read the address 64 above). A copy of the RTL with this change, run on 30 random classifiers built for such collisions, never met the condition. No test at the ports reaches it without depending on the feature store's address map and on the slot timing. Still a survivor.
* 4, ``u_filter_bank.flush_row[5]`` stuck at 1. Equivalent. flush_row only reaches bits 14:8 of the info field of a column group in fb_output. That field leaves as fb_row, which the feature store declares and never reads, and as fb_data in the idle state, where fb_valid is low. fb_output enters its token state only for a start or end token, whose info comes from the token and not from the row, and the feature store takes fb_data only on a transfer. No proof was run by the tool, which gives up on this cone.
* 13, bank 4's newer-slot arbiter always takes lane 2's address at the node of lanes 2 and 3. When lane 3 asks the bank and lanes 0 to 2 do not, the bank reads lane 2's current address instead. Every lane compares its own address with the address actually read, so lane 3 is served in the second read or replays, and no wrong byte is used. Only the busy-cycle count and the timing of records change, which the interface leaves free (tree_cycles is a figure, not a check). Still a survivor.
* 25, group 2's waiting flag cleared on a cycle without a dispatch to it and kept on a dispatch. Without a dispatch in the cycle after the allocation, tree 0 only loses its priority and is later issued from the tree memory like any other tree, which changes timing only. The records change only when group 2 receives tree 0 and tree 1 in the two cycles after its allocation and a third slot is free in the next cycle, so that tree 0 starts twice. The second dispatch needs every older group to have issued all of its trees. About 100 probe configurations (2 to 8 trees, cascades at tree 0, det_ready stalls, widths 36 to 480) never produced it. Still a survivor.
* 9, a write-queue entry's data bit (``u_feature_store.entry[2].data[10]``), is now caught by ``conflicts``. Entry 2 is only used when two filter words already wait, which happens when a narrow level's first rows are written while every window of the wide level reads the banks.

Seed 2
------

* 18, line_ram read register 0 also loaded after a sums write. It corrupts the old sums when the last row of a cell waits for the output register, as at a level change while the filter bank reads back the previous level. Caught by ``pixel_rate``, whose new case reads channels 0 to 4 at every row.
* 26, ``u_tree_engine.skid_close`` stuck at 1. A detection that passes the skid register also signals a closed level, so the stream parser's count of open levels goes wrong and the next configuration header is held forever. Caught by ``conflicts``, where det_ready stalls fill the skid register and a tree-count packet follows.
* 7, ``u_det_queue.pop`` removed from ``out_free``. The output register takes the next stored record one cycle late, so det_valid falls for one cycle between stored records. Order and content stay the same, and the interface sets no rate for the detection stream. Still a survivor.
* 15, ``u_tree_engine.bank[3].u_bank.grant_addr`` never reset. Equivalent. A lane reads bank 3's granted address only when its own request is for bank 3 and bank 3's grant_valid is set, and grant_valid (which is reset) and grant_addr are loaded at the same edge of the same gated clock.
* 20, bank_ram5 read-enabled during writes. The macro then writes through to its output, which matters only when the engine stalls with a read of bank 5 still to be registered and a filter word is written to bank 5 during the stall. A probe with long det_ready stalls caught the same change on bank 3 (survivor 107 of the control draw), but not on bank 5. Still a survivor.
* 27, ``~done3`` stuck at 1 in lane 1's step. A done lane whose last request read a zero channel now steps through the tree. It makes no bank request while done, its node and request are replaced when it next starts a tree, and its leaf is only taken by a lane that is not done. Taken as equivalent, without a proof.
* 101 and 107 (control). 101 hands words without cells on to the sums stage, which drops them itself. 107 is survivor 20 on bank 3.

Seed 3
------

* 20, ``u_core_reset.stage2`` never reset. The core's internal reset then asserts at the next clk_core edge instead of at once, so a record offered when rst_core_n falls is still valid at that edge and would transfer in reset. Caught by the new det_valid check, first in ``reset_sweep`` with seed 2.
* 31, ``next_ok`` stuck at 1 in stage 0's test of a slot's next tree. A next tree of a group that has left is then dropped at stage 3 instead, whose own registered test is unchanged. In between, its lanes ask the bank for the abandoned root, which changes bank timing and the busy-cycle count only. Still a survivor.
* 97 (control), ``own_oldest`` inverted. It changes which group a free slot serves first, and trees still retire in order, so only timing changes.

After the filter bank's registered selects
------------------------------------------

The default draw was run once more on the RTL with the filter bank's per-tree selects registered a cycle early. The bench passed (49 s for all runs at a load average of 13), and the mutants check failed with 25 of 30 caught. The survivors are 3, 4 and 25 as above, 14 (survivor 13 above, renumbered) and one new draw.

* 10, ``add_step`` stuck at 1 in the state enable of filter 0 of fb_tree 1. Equivalent. The enable then also fires in cycles without a step while add_pass is 0. add_pass only changes on a step, every job steps through passes 0, 1 and 2 in consecutive cycles, so after any job add_pass is 2, and before the first job after a reset the extra loads write the reset value 0 again (all column sums and partial sums are still 0).

With 4 and 10 counted as equivalent, that draw reaches 25 of 28.


Bank rotation in conflicts
--------------------------

After the queue, FIFO, parser, channel unit and filter bank were pipelined for the core clock, the default draw failed again with 25 of 30 caught (19 of 20 in control logic). The survivors were 4, 5, 11, 15 and 25, and 95 in control logic.

Two of them change only the bank schedule. The interface leaves the busy-cycle count free, but the bank rules of the specification (Tree engine, Bank scheduling) treat every bank alike and compare addresses only for equality. ``conflicts`` therefore ends with four trees on the only group of a 52x64 ramp, with all twelve filters copying L, and loads them six times with every channel one lower each time. Each load moves every word one bank down and keeps which words are equal, so the specification gives every one of the six levels the same schedule. The bench keeps the busy cycles of the first level and fails any later level that differs (set 7 in the stimulus). The check does not compare with the schedule model, which counts 23 busy cycles and no replay at each of the six loads, where the RTL counts 24.

* 15, bank 4's newer-slot arbiter always takes lane 2's address at the node of lanes 2 and 3. At level 2 of the last tree, lane 3 is the lowest lane that needs bank 4 and lanes 0 to 2 read bank 5, so bank 4 reads lane 2's address in the first read cycle. Lane 3 takes the second read, and lanes 4 and 5 replay.
* 4, lane 4's served test of its root word with bank 2's select inverted. At the root of the second tree the word lies in bank 2, so lane 4 fails the test and reads its root again in the second read cycle. A lane served by the second read asks its next word in the second read cycle as well, and lane 4 is alone at its level-1 node, so that read takes bank 2 from the first read of the next slot, whose tree needs two words of bank 2 at that level and replays.

Both fail the run with the same line, at the first level whose words have been moved off the mutated bank.

::

   BENCH FAIL 24 busy cycles since the mark in case 4, where the reference level took 28

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors
   * - default, before
     - 25 of 30
     - 19 of 20
     - 4, 5, 11, 15, 25, 95
   * - default, after
     - 27 of 30
     - 19 of 20
     - 5, 11, 25, 95

Survivor 5 (``flush_row[5]`` stuck at 1) and survivor 11 (``add_step`` stuck at 1, survivor 10 above) are argued equivalent above. 25 is unchanged from the draws above. 95 (control), ``free & ~flush_pending`` stuck at 1 in the filter bank's ``take_extra_end``, was not examined again. The bench check passed, and the ten runs simulate 14.8 ms (14.5 ms before, the new levels add 0.29 ms to ``conflicts``). Sign-off reported 48 s for all runs at a load average of 18 to 19, and about 31 s on a quiet machine follows from the simulated time. Coverage is 99.8% of lines and 99.8% of branches. Seeds 2 and 3 were not run again.

Survivors 25 and 95 of the default draw
---------------------------------------

Both survivors were applied to a copy of the RTL with ``tests/mutant.sh``, which patches a copy in the build folder, runs the bench on it with ``tests/bench.sh`` and passes only when a run fails. The patches are kept in ``tests/mutants``.

* 95, ``free & ~flush_pending`` stuck at 1 in ``take_extra_end``, is now caught by ``pixel_rate``. The end token of a read-back then also starts in a cycle in which another job is still running. After the flush job of the last column the token waits for room in the output, 21 cycles at 65 columns, and while it waits the first cells of the next level are written to row_ram in jobs of two cycles. A token that starts in the first cycle of such a job cuts it, and the word that holds channels 8 and 9 of that cell is never written. ``pixel_rate`` now leaves one idle clk_pix period between 260x64 and 36x64, which puts the first cell's write into that wait, and the row-0 classifier sees the stale channels.

  ::

     case 14, 146150 words sent, 547 records taken, at 1995.659 us
     BENCH FAIL unexpected detection level 11 x 0 y 0 score 518; next expected is entry 547, detection level 11 x 0 y 0 score 475

  The catch depends on the phase of the two clocks at that level. With no idle period, or with two to four, the write starts one or two cycles away from the end of the wait and the mutant passes.

* 25, group 2's waiting flag kept on a dispatch and cleared without one, still survives all ten runs. The flag only matters if entry 2 of the group table receives a tree in each of the two cycles after its allocation. The second of these dispatches goes to entry 2 only when every older group in the table has issued all of its trees. The third slot then starts tree 0 again, or copies tree 0's first row into tree 2, and tree 2 is never issued, which hangs the level or changes a score. Entry 2 is allocated only while entries 0 and 1 hold groups. At the start of a window row the row's groups enter in consecutive cycles, so the older ones still have trees to issue, and a group that enters during a stall loses the flag before any dispatch, which only changes timing.

  A monitor on the group table, in a copy of the RTL outside the repository, counted dispatches after each allocation of entry 2 over about 150 classifiers and level sequences: 3 to 60 trees, cascades that reject none to 60% of the windows, widths of 32 to 480 with one to five groups a window row, tall levels, det_ready held low over several pixel rows, random det_ready stalls and pixel gaps. Of 1335 allocations of entry 2, 1054 were followed by a dispatch to it in the next cycle and none by a second. A further 100 random configurations run on the mutated copy never started a tree out of order. No test at the ports was found that reaches the state. Still a survivor.

Equivalence runs for survivors 5 and 11
---------------------------------------

Survivor 5 (``u_filter_bank.flush_row[5]`` stuck at 1) and survivor 11 (``add_step`` stuck at 1 in the state enable of filter 0 of fb_tree 1) had been argued equivalent above without a proof. ``make equivalence`` now runs an equivalence proof of each (``tests/equivalence/prove.py``, with the changes as patches beside it). The Testbench document, section Equivalence proofs, describes the miter, the cut SRAMs, the clock gates turned into enables and the assumed token stream of the channel unit.

.. list-table::
   :header-rows: 1

   * - Change
     - Scope
     - Proof
     - Result
   * - 11, ``add_step``
     - filter bank ports and every named signal
     - lemma by abc pdr after scorr, miter by k-induction (smtbmc z3, depth 2)
     - proved
   * - 5, ``flush_row[5]``
     - feature store ports, outputs only
     - abc pdr after scorr
     - undecided after 3000 s
   * - 5, ``flush_row[5]``
     - feature store ports and every named signal, info fields held to a relation
     - token lemma alone by abc pdr after scorr, miter by k-induction (smtbmc z3, depth 2)
     - miter proved with the lemma assumed, lemma undecided after 1500 s, so undecided
   * - 5, ``flush_row[5]``
     - as above
     - eight lemmas of the output queue by k-induction (smtbmc z3, depth 4), miter by k-induction (smtbmc z3, depth 2)
     - proved

For ``add_step`` the lemma states that, in fb_tree 1, add_pass is 0 without a step only while filter 0's state and the column sums are still zero, which holds before the first job after a reset and never after it. abc pdr proved it in 3 s on the frozen RTL. With it assumed, every named signal of the two filter banks is equal in every cycle, which k-induction showed in 263 s.

::

   SBY  5:42:58 [lemma_task] summary: engine_0 (abc pdr) returned PASS
   equivalence: lemma of add_step on the frozen RTL PROVED (PASS after 3 s, abc scorr; pdr)
   SBY  5:47:21 [proof] summary: successful proof by k-induction.
   SBY  5:47:21 [proof] DONE (PASS, rc=0)
   EQUIVALENCE PROVED add_step (PASS after 263 s, smtbmc z3)

For ``flush_row`` the changed bit reaches only bits 14:8 of the info field of column items in the filter bank's output queue. Those bits leave as fb_row, which the feature store never reads, and as fb_data in the idle state, where fb_valid is low. The proof compares the two designs at the feature store's ports. It holds the info fields and fb_data to a relation (equal except bits 14:8 of a column item, and fb_data equal while fb_valid is high) and compares every other named signal. It needs a lemma of the frozen RTL: the output queue sends a token only while the item at its head is a token. With that lemma assumed, k-induction proved the miter in about 13 minutes in a run outside ``make equivalence``. On its own the lemma is not inductive, and abc pdr did not prove it within 1500 s at the filter bank's ports. The proof of the outputs alone, without a lemma, was still open after 3000 s.

::

   EQUIVALENCE UNDECIDED flush_row (TIMEOUT after 3000 s, abc scorr; pdr)
   equivalence: lemma of flush_row_lemma on the frozen RTL UNDECIDED (TIMEOUT after 1500 s, abc scorr; pdr)

The token lemma can only break if an item is pushed while the queue holds two, because the push then overwrites the head. The queue's count rises when the job that closes a group starts, but the room for the group is checked by the job that opens it, up to seven columns earlier, and the job that closes it pushes without a check. A bound on the count alone is therefore not inductive either. The lemmas count a group that has been opened and not yet pushed, and tie the filter bank to the place in the level that the token stream monitor tracks. For this the monitor brings its state out on ports (level open, width, next row and column). Its assumptions are unchanged.

.. list-table::
   :header-rows: 1

   * - Lemma
     - Statement on the frozen filter bank
   * - 1
     - In the token state the item at the head of the output queue is a token.
   * - 2
     - The count plus one for an open group is at most 2. A group is open from the job that sends its first column up to the job that sends its last. In rows 1 and up that is the case when the monitor's next column is at least 2 and not 1 modulo 8, or at a row end when a flush is pending and the width is not 1 modulo 8. In the read-back the same rule applies to extra_col until extra_flushed is set.
   * - 3
     - tail equals head when the count is even and differs from it when the count is odd.
   * - 4
     - The count equals the closing bits in tag stages 1 to 10, plus landed, plus one while an item drains.
   * - 5
     - While a level is open, in_cols equals its width, which is at least 8, and the next column is below it.
   * - 6
     - A pending flush comes only at the start of a row of an open level, outside the read-back.
   * - 7
     - During the read-back the level being received has reached at most the start of row 1.
   * - 8
     - During the read-back extra_cols is at least 8, extra_col never passes it, extra_flushed is set only at extra_cols, and extra_ended only after extra_flushed.

The eight lemmas are proved together on the frozen RTL by k-induction, which closes in one step. The base case runs four steps. Lemmas 2 to 8 were each left out once in turn, and the remaining set was then not inductive in one step (UNKNOWN from sby every time). All eight are assumed of the frozen design in the miter, which k-induction at depth 2 then proves. A cover run outside ``make equivalence``, under the same assumptions, reached a token being sent with two items queued at step 12, so the assumptions leave such states reachable.

``TESTS_BUILD=build/equivalence-flush make equivalence`` on the RTL frozen at 03f5c3a passed in 24 min 55 s of wall time (6 min for the self-test, 14 min 24 s for the ``flush_row`` miter), with at most two solver processes at a time and a load average of 3 to 11 from other work. Survivor 5 is proved equivalent.

::

   SBY 11:31:40 [lemma_task] summary: successful proof by k-induction.
   equivalence: 8 lemmas of flush_row on the frozen RTL PROVED (PASS after 2 s, smtbmc z3)
   equivalence: flush_row: 832 signals compared, 17 held to relations
   SBY 11:46:05 [proof] summary: successful proof by k-induction.
   SBY 11:46:05 [proof] DONE (PASS, rc=0)
   EQUIVALENCE PROVED flush_row (PASS after 864 s, smtbmc z3)
   EQUIVALENCE PROVED add_step (PASS after 257 s, smtbmc z3)

``--self-test`` refutes a level-start token with bit 7 inverted (a counterexample of 13 cycles, confirmed by abc bmc3 on the same model) and does not prove extra loads of filter 2's state after every job (k-induction undecided, as it must be at depth 2). It also runs the eight lemmas of ``flush_row`` with a bound of one item in lemma 2 and must see them refuted on the frozen RTL, where a level start followed by a cut level end in the next cycle queues two tokens by step 2. It passes.

::

   SBY 11:27:08 [proof] summary:   failed assertion proof.u_design._witness_.assert_auto_miter_cc_273_create_miter_equiv_985 at  step 13
   EQUIVALENCE FAILED start_token (FAIL after 94 s, abc scorr; pdr)
   EQUIVALENCE UNDECIDED add_step_late (UNKNOWN after 263 s, smtbmc z3)
   SBY 11:31:37 [lemma_task] summary:   failed assertion lemma_proof._witness_.check_assert_lemma_proof_sv_212_509 at lemma_proof.sv:212.13-212.304 step 2
   equivalence: 8 lemmas of queue_bound on the frozen RTL FAILED (FAIL after 2 s, smtbmc z3)
   EQUIVALENCE SELF-TEST PASS

A first version of the miter compared the filter bank alone with free inputs on the channel unit side. It failed on token streams that the channel unit never sends (cells out of raster order, which overfill the output queue), and on registers of the stream monitor that started at random, which is why the token stream is now assumed and the monitor starts with no level open.

Draws 2 and 3 on the frozen RTL
-------------------------------

``signoff run signoff/harmonium.toml --only lock,design,bench,mutants --seed 2`` and ``--seed 3``, each with ``-j 2``, on the RTL frozen at 03f5c3a and the bench of the commit that added the ``pixel_rate`` change above (before the hang bound). Both runs passed every check. The bench check reported 49 s and 46 s for all runs, with both draws running side by side at a load average of 9 to 16. The mutants check took 1205 s and 994 s. The numbers differ from the seed 2 and seed 3 tables above, which were drawn from an earlier RTL.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Proved equivalent or set aside by the tool
     - Survivors
   * - seed 2
     - 27 of 30
     - 18 of 20
     - 12, 19 proved, 5 set aside
     - 14, 20, 27, 103, 109
   * - seed 3
     - 28 of 30
     - 18 of 20
     - 11, 22 proved, 17 set aside
     - 16, 31, 97, 99

Seed 2:

* 14, ``u_tree_engine.bank[3].u_bank.grant_addr`` never reset. Equivalent, as survivor 15 of the earlier seed 2 draw: a lane reads the granted address only while grant_valid, which is reset, is set, and both are loaded at the same edge.
* 20 and 109 (control), bank_ram5 and bank_ram3 read-enabled during writes (``~we`` stuck at 1 in the read enable of the wrapper). The macro then writes through to its output. That matters only when the engine stalls with a read of that bank still to be registered and a filter word is written to the same bank during the stall. No run makes that coincide. Still survivors.
* 27, ``~done3`` stuck at 1 in lane 1's step. A lane that is done steps through its tree, but it makes no request while done and its leaf is taken only by a lane that is not. Taken as equivalent without a proof, as before.
* 103 (control), ``~is_word`` stuck at 1 in the channel unit's window stage ``keep``. A word without cells is then handed to the sums stage, which drops it itself, one cycle later. Timing only. Still a survivor.

Seed 3:

* 16, ``u_channel_unit.u_window.g_lane[0].u_lane.diff_y`` never reset. The register is loaded at every gradient step, and its magnitude and bin are summed only for tokens that follow a step. Taken as equivalent without a proof.
* 31, ``next_ok`` stuck at 1 in stage 0's test of a slot's next tree, and 97 (control), ``own_oldest`` inverted. Both change only the bank timing and which group a free slot serves first, as recorded for the earlier draw. Still survivors.
* 99 (control), ``u_det_queue.store_empty`` stuck at 0. The drawn change removes the direct load of the output register from the input (``take_push``), so every record passes through the store and reaches det_valid one cycle later, with order and content unchanged. The interface sets no latency for the detection stream. A copy with only that term removed passes all ten runs, and a copy with ``store_empty`` held at 0 in all its uses fails ``config`` at its first record, so the draw is the former. Still a survivor.

The default draw was not run on this bench. Its run in the landing checks, after the hang bound was added, is recorded below.

Landing checks after the hang bound
-----------------------------------

``signoff run signoff/harmonium.toml --only lock,design,bench,mutants,coverage -j 2`` and ``make xsim``, on the bench with the hang bound, the ``pixel_rate`` change and the frozen RTL. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 10 runs pass, 34.5 s for all runs at a load average of 12 to 16
   * - mutants, default draw
     - 27 of 30 caught (90%), with mutant 28 set aside by the tool and redrawn and mutant 13 proved equivalent by it, and 20 of 20 in control logic, in 887 s
   * - coverage
     - 99.80% of lines, 99.76% of branches
   * - xsim
     - XSIM PASS

The survivors of the default draw are 5 (``flush_row[5]``, undecided when this draw was run and proved equivalent since, see above), 11 (``add_step``, proved equivalent above, which the tool does not read) and 25 (waiting flag, unreachable at the ports as far as tried). 95 (``take_extra_end``) is caught by ``pixel_rate``. Against the draw before this work, the control draw rises from 19 to 20 of 20, and the overall draw stays at 27 of 30. The bench times are in the run record of the bench.

Default draw on the parser-first detection queue
------------------------------------------------

The sign-off run of the build in full_pass_queue.rst (RTL of 2af858c, commit 64c611b) drew the default mutants on the RTL in which the detection queue serves the stream parser first. The mutants check passed with 26 of 30 caught, mutant 13 proved equivalent by the tool, and 20 of 20 in control logic. The survivors are 5, 11 and 25, as above, and 28::

    note: survivor 28 (all): rtl/tree_engine.v:1227: u_tree_engine.group[3].fresh is never reset

The tool had proved mutant 28 equivalent on the frozen RTL and drawn another in its place. On this RTL its proof stopped at the tool's CPU limit of 20 s without a verdict (proofs/proof28.log is empty, and the pdr run in spread28.log was still adding frames), so the mutant counts as a survivor. The ECO trial of the same RTL (eco_rounds.rst, Trial to sign-off) reported the same four survivors. The change does not touch the tree engine.

``fresh`` loads ``alloc_hit`` at every clk_core edge. ``alloc_hit`` is ``enter`` for the group's own number, and ``enter`` is low while level_valid (the feature store's head_valid, which is reset) is low, so the unreset flop holds 0 from the first clk_core edge in reset, and the interface requires both clocks to run while a reset is held. It only clears the score of its group and enables that score's clock gate, and a group's score is cleared again in the cycle after its allocation, before its first retire. No test at the ports can therefore tell the mutant apart. This reasoning was not checked by a proof of the project's own (``make equivalence`` does not cover mutant 28), so it stays a listed survivor.
