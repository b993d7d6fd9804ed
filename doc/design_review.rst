Harmonium-PDET design review
============================

The plan was reviewed before design work by reviewers who had only the statement of work and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan and the statement of work added five cases. The table gives each fault, its severity, the fix in the specification or the reason for none, and the test or run that covers it. Bench runs are named by their +test plusarg in design.json.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one bank-read cycle a level, lanes split after the root, and 8 lanes at 8 level-4 nodes need 8 words from 6 banks. Any extra cycle pushes a score past 20 cycles.
     - high
     - Child requests computed ahead, so the select stage only picks. Two read cycles a level with a scheduler at each bank, per-lane byte capture, and a replay of an unserved lane on the slot's next pass.
     - Schedule model on the reference frames (runs/schedule_model.rst). Bench run conflicts (2, 3 and, at LANES = 6, 6 words in one bank at levels 2 to 4). FIGURE tree_cycles of the workload run.
   * - 2
     - At a window row's end the longest groups run alone, and a 104x64 level has only three groups. A 17-row ring admits at most two window rows.
     - high
     - A group takes idle slots with its following trees, run speculatively and retired in tree order.
     - Bench runs pyramid (104x64, 32x64 and 104x64 levels back to back) and workload. Fill reported by the schedule model.
   * - 3
     - A pixel reset after pixel row 99 of a 288-row level leaves rows covered only by window rows that never start, so the next level waits for ever for a ring slot.
     - high
     - A cut level scores the complete windows, drops the rest and releases every ring slot of the level.
     - Bench run resets (pixel reset at several points mid-level, then a full level) and run malformed (a short level, then a full level).
   * - 4
     - A 36-pixel row takes five 12-cycle frames but arrives in 55.8 cycles, so a narrow level falls behind and pix_ready drops.
     - high
     - Per-row budget with a short frame for a row's last word, no idle cycle at row or level changes, FIFO depth from the worst row.
     - Bench run pixel_rate at widths 32, 36, 108 and 116 and across a change from 480x288 to 32x64, asserting that pix_ready stays high.
   * - 5
     - An 8-per-octave pyramid from 480x288 gives 404x242 and 339x204, which a header in cells cannot state.
     - medium
     - Header in pixels, 9 bits each. Partial cells are dropped.
     - Bench run workload (480x288 then 404x242, detections and end-of-level records checked).
   * - 6
     - 8 scales an octave from 288 down to 64 rows is 18 levels, so a 4-bit level number aliases.
     - medium
     - 5-bit level in the header and the record.
     - Bench run pyramid (18 levels, every record's level checked).
   * - 7
     - A stray pixel after a complete level closes it with an error if it comes soon, but not after 20 us.
     - medium
     - A level whose count is met completes. A word outside a level or packet gives a stray-word record. A cut level scores exactly the complete windows.
     - Bench runs malformed and reset_sweep (short, long and stray sequences with gaps of 0, 1 and 30 us and det_ready stalls).
   * - 8
     - A tree packet cut by a pixel reset leaves tree 11 half new. A filter packet at start 10, count 4 writes entries 12 and 13.
     - medium
     - Packets are checked whole. A rejected or cut packet gives a configuration-error record, and a cut packet of any target leaves the block unconfigured.
     - Bench run malformed (cut packets at several word positions, out-of-range packets, then levels).
   * - 9
     - An idle engine prefetches tree 0 of the old classifier before the packet that rewrites it.
     - medium
     - Every configuration write updates the only flop copy (tree 0's first row), and the engine holds no prefetched row between levels.
     - Bench run config (tree 0, the tree count and one filter changed between levels).
   * - 10
     - Lanes 0 to 3 read node 1's word, node 2's word in the next cycle overwrites the read register, and lanes 0 to 3 compare the wrong byte.
     - medium
     - Each lane captures its byte in its own register after the read that served it.
     - Bench run conflicts (per-lane scores checked).
   * - 11
     - With tree_ram booked every cycle, an entering group waits about two cycles an exit for its first row.
     - medium
     - Exit decided at retire. Tree 0's first row held in flops.
     - Bench run workload with the reference classifier, which rejects most windows early (FIGURE tree_cycles).
   * - 12
     - At 10 lanes a group at column 10 with dx 5 needs columns 15 to 24, words 1 to 3, and words 1 and 3 shared a bank.
     - medium
     - Any three consecutive words of a channel row lie in three different banks.
     - Schedule model conflict counts at the chosen lane count. Bench run conflicts (the two halves of a group read one channel at dx 0 and dx 7, so the group spans three word columns).
   * - 13
     - Level 4 needs 152 bits of nodes and the leaf stage over 200 bits, so rows must stay resident.
     - medium
     - A 512-bit record that moves with its slot. Estimate raised to about 36,000 cells at 8 lanes.
     - Schedule model assertion that every field a level uses was fetched a pass earlier. First synthesis counted by unit (runs/).
   * - 14
     - Three macros and two 80 um channels need a core 2,514 um wide. Sizing from the synthesized area gives a core too small.
     - medium
     - Outline from the routed area of the first full pass. The arrangement changes if the area is below that.
     - CI floorplan check (core width, macro channels of at least 80 um, utilization on the placed database).
   * - 15
     - A_DIN and A_ADDR need 0.3 to 1.2 ns of hold at the slow corner, about 4,300 buffers.
     - medium
     - SRAM clock pins clocked about 0.4 ns ahead of their registers.
     - Hold-buffer area script after hold repair, with the macro clock latencies reported (first full pass).

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A filter packet cut by a pixel reset after six entries, or a tree packet cut by a level header, leaves a mixed classifier in use with no error.
     - high
     - Any packet that ends before its word count is cut. It gives a configuration-error record and leaves the block unconfigured until filters, trees and tree count are all loaded again by full packets.
     - Bench runs malformed and reset_sweep (each target cut from the configured state, then a level closed with a level error).
   * - A2
     - With the FIFO empty and both pointers at 5, a pixel reset clears the write pointer, and the read side sees it one cycle before the crossed reset, so it reads a stale word.
     - high
     - The crossed reset asserts synchronously in clk_core and blocks reads. The pointer synchronizers have four stages, two more than the crossed reset.
     - Bench run reset_sweep (pixel reset 0.1 to 0.5 ns before a clk_core edge, with the pointers at 1 to 16).
   * - A3
     - A pixel reset while the parser is stalled discards accepted words, so a complete level ends in error and the next level gets no record.
     - medium
     - Words unread at a pixel reset are lost, and a level counts arrived words. One pixel-reset record is sent for every pixel reset.
     - Bench run resets (pixel reset with no level open and words held back by a full queue, and mid-level).
   * - A4
     - A 480x288 level cut after 68 pixel rows lacks the row below cell row 16, so a model written from a looser rule scores 113 windows that the hardware cannot score.
     - medium
     - A cell row is complete only when the pixel row below it has arrived, or it ends the level.
     - Bench run malformed (the 68-row cut), model unit tests.
   * - A5
     - Kind, level, x, y and a 23-bit score need 49 bits on a 48-bit stream.
     - medium
     - The score is the 19-bit running score, sign-extended to 22 bits.
     - Bench runs malformed and workload (every record decoded, stray-word records never read as detections).

Review of the architecture changes
----------------------------------

Four changes against the plan were reviewed in the same way from the statement of work and the specification: four shared adder trees for the twelve filters, two luminance rows in line_ram, registered bank requests in the tree engine, and LANES = 6 with its bank map.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The statement of work asks for five cycles per tree for eight windows. At LANES = 6 the pipeline alone gives 4.0 cycles per tree for six windows, which is 5.33 for eight, so no 6-lane schedule meets a literal reading.
     - high
     - The limit is read per group of LANES windows, because the statement of work lets tree throughput scale with the lane count. tree_cycles is defined that way under Tree cycles, and the README gives the figure for eight windows as well.
     - Bench run workload (FIGURE tree_cycles), with the figure for eight windows beside it in the README.
   * - R2
     - The Tree engine section stated LANES = 8, so a model built from it forms groups at columns 0, 8 and 16 and scales tree_cycles by 8/6.
     - medium
     - The section states LANES = 6.
     - Bench run workload, whose cases are generated for the LANES of the RTL.
   * - R3
     - Six lanes at level 3 all read bank 2, so four of them replay. The text let the slot start its next tree in the same pass, and let a slot whose result waits take a new tree at every repeated select.
     - medium
     - A slot dispatches once per tree. The next tree's row 0 is held while lanes replay level 3 or the result waits, and the tree starts in the pass after every lane is done.
     - Bench run conflicts (8 words in one bank at level 3). Schedule model assertions.
   * - R4
     - A tree that starts one cycle after an earlier tree of its group that replays twice retires 24 cycles after its first read, and a stall from a full detection buffer delays every tree in flight.
     - low
     - The 20-cycle latency excludes stall cycles and replays of the tree itself or of an earlier tree of its group.
     - Bench runs conflicts and backpressure.
   * - R5
     - At a change from 480x288 to 32x64, a new level held for the 381-cycle read-back of the old level's last row would let about 110 pixels arrive, more than the FIFO and pipeline hold.
     - medium
     - Only the level-start token to the feature store is held. The new level's first cell row is taken and written to row_ram behind the read-back column by column, so the channel unit does not wait.
     - Bench run pixel_rate (480x288 to 32x64 with pix_ready held high).
   * - R6
     - The luminance word of row y and that of row y - 2 share an address. A write of row y ahead of the read of row y - 2 would give the gradient L(y) - L(y).
     - low
     - Within one word operation the read of row y - 2 is issued before the write of row y to the same address.
     - Bench runs backpressure and pixel_rate (channel unit stalled mid-row, every record compared).
   * - R7
     - In the RTL a lane served in the second read cycle asks for its next word only in the second read cycle, a rejected lane or a lane of an abandoned tree still makes one request, and an exit reaches the slots two cycles after the retire. The schedule model had none of this, and the Tree engine section stated only the first rule, with every root read in the second read cycle. The model gave 4.64 cycles per tree on the reference frames and 4.56 on the bench's four workload levels, where the bench measures 4.74.
     - low
     - None in the RTL, which is frozen and whose records match the reference model. The Tree engine section (Read cycles, Rejections, Exit) and the schedule model now follow the RTL, and the model gives 4.75 on those levels.
     - Run record Tree engine schedule model, section Bench workload. Model unit tests of the read cycles, rejections and exit timing. Bench run workload (FIGURE tree_cycles).

The review found no fault in the filter arithmetic, the line_ram word count and access budget (89 to 92% of the cycles at widths 32 to 480), or the bank map (every bank holds 510 words, and any three consecutive words of a channel row lie in three different banks).
