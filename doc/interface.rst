Harmonium-PDET interface
========================

Harmonium-PDET takes one image pyramid at a time from the scaler as a 32-bit valid/ready pixel stream and returns detection records on a 48-bit valid/ready stream. Configuration arrives in-band on the pixel stream. This document gives everything that is visible at the ports. The algorithm and the internal structure are in the Harmonium-PDET specification.

Ports
-----

======================  =====  =====  ==========  ===========================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ===========================================
clk_core                in     1      .           core clock, 115 MHz
clk_pix                 in     1      .           pixel clock, 74.25 MHz, asynchronous to clk_core
rst_core_n              in     1      async       core reset, active low
rst_pix_n               in     1      async       pixel reset, active low
pix_data                in     32     clk_pix     pixel stream word
pix_valid               in     1      clk_pix     pixel stream valid
pix_ready               out    1      clk_pix     pixel stream ready
det_data                out    48     clk_core    detection record
det_valid               out    1      clk_core    detection record valid
det_ready               in     1      clk_core    detection record ready
scan_en                 in     1      .           scan shift enable, 0 in functional operation
test_mode               in     1      .           scan test mode, 0 in functional operation
scan_in                 in     8      clk_scan    scan chain inputs
scan_out                out    8      clk_scan    scan chain outputs
======================  =====  =====  ==========  ===========================================

Both streams follow the usual valid/ready rule. A word is transferred on a rising clock edge at which valid and ready are both high. Once valid is high, the word must be held and valid must stay high until the transfer. Ready may change at any time and does not depend on valid.

The pixel stream is west, the detection stream east, and clocks, resets and scan south. In scan shift the tester drives one 25 MHz clock (clk_scan) on both clock ports, with scan_en and test_mode high. scan_out is driven by the last register of each chain, so it follows that register in functional operation and carries no meaning there.

Resets
------

Both resets assert asynchronously and release through a two-stage synchronizer in their own clock domain. With test_mode high, both synchronizers are bypassed and the reset ports act directly.

A reset must be held low for at least 8 periods of clk_pix (108 ns), with both clocks running. This covers the release synchronizers, the crossed reset synchronizers and the pointer synchronizers of the pixel FIFO, which have four stages.

============================  =====================================================================
Event                         Outcome
============================  =====================================================================
rst_core_n low                Every core unit returns to idle and the block becomes unconfigured. The pixel FIFO is emptied. det_valid falls when rst_core_n falls, so no record is sent during a core reset, and pix_ready is low from the second or third clk_pix edge of the reset. The core leaves reset at the second clk_core edge after rst_core_n rises, and pix_ready stays low until the third clk_pix edge that follows and is high after it. No record is sent for the reset.
rst_pix_n low                 The pixel side of the FIFO is reset and the FIFO is emptied. pix_ready is low. Words in the FIFO that the core had not read are lost. The core stays configured. It closes the open level as a cut level, ends an open configuration packet as a cut packet, and then sends one pixel-reset record.
both low                      As rst_core_n alone. No pixel-reset record is sent.
============================  =====================================================================

pix_ready is high after the fifth clk_pix edge that follows the rise of rst_pix_n, or later if the core is still in reset, so the first word can be transferred on the sixth edge. A pixel reset that starts before the third clk_core edge after rst_core_n rises, or while the core has not yet seen the end of an earlier pixel reset, gives no pixel-reset record of its own. det_ready is ignored while the core is in reset.

A word has arrived at the core when the core has read it from the pixel FIFO. A configuration header that the core holds while earlier levels close has arrived, and so has the word behind it. When the levels have closed the header is checked, and the pixel reset then ends its packet. A rejected header changes nothing, and an accepted packet that still lacks data words is cut. The counts of a level and of a configuration packet, and every error rule below, count arrived words only. Words that a pixel reset discards from the FIFO have not arrived. To predict the records exactly, a user pauses the stream for at least 2 us before a pixel reset, so that the FIFO has drained. The FIFO can only fail to drain while the core holds the stream back (more than two levels open, a full feature store, a full detection queue, a configuration packet waiting for levels to close, or a pixel-reset record waiting for levels to close).

Pixel stream
------------

Bits 31:30 of each word hold its tag.

====  =====================  ==============================================================
Tag   Word                   Fields
====  =====================  ==============================================================
0     pixel                  R in 23:16, G in 15:8, B in 7:0. Bits 29:24 are ignored.
1     level header           level in 22:18, width in pixels in 17:9, height in pixels in 8:0. Bits 29:23 are ignored.
2     configuration header   target in 29:28, start in 25:16, count in 9:0. Other bits are ignored.
3     configuration data     payload in 15:0. Bits 29:16 are ignored.
====  =====================  ==============================================================

A level is a header followed by width times height pixel words in raster order (left to right, then top to bottom). Widths from 32 to 480 and heights from 64 to 288 are legal, and they need not be multiples of 4. The level number is only carried into the records. Any number of levels can follow each other, and configuration packets can stand between them.

Configuration
-------------

A configuration packet is a header followed by count entries of data words, with the number of words per entry given in the table below (one for target 3). The packet writes count entries of one table, from index start upwards.

======  ================  =======  ============  ============================
Target  Table             Entries  Words/entry   Header check
======  ================  =======  ============  ============================
0       filter table      12       2             count >= 1, start + count <= 12
1       tree memory       512      8             count >= 1, start + count <= 512
2       tree count        1        1             start = 0, count = 1
3       none              .        1             always rejected
======  ================  =======  ============  ============================

An entry's words arrive least significant first. The filter entry (32 bits) is laid out as follows.

=======  ====================================================================
Bits     Field
=======  ====================================================================
3:0      base channel (0 to 9; 10 to 15 select a channel that reads as zero)
21:4     nine weights of 2 bits, weight k in bits 2k+5:2k+4 (00 and 10 mean 0, 01 means +1, 11 means -1)
24:22    output shift (0 to 7)
31:25    ignored
=======  ====================================================================

Weight k applies to the cell at row offset k/3 - 1 and column offset k%3 - 1 from the filtered cell.

The tree memory holds 128 trees of four 128-bit rows. Row 4t + j holds bits 128j+127:128j of the 512-bit record of tree t.

=============  =====  =========================================================
First bit      Width  Field of the tree record
=============  =====  =========================================================
19n            19     node n (n = 0 to 14): channel in bits 3:0, dy in 7:4, dx in 10:8, threshold (signed) in 18:11
285 + 12k      12     leaf k (k = 0 to 15), signed
477            19     cascade threshold, signed
496            16     unused, written as zero
=============  =====  =========================================================

The tree count entry holds the number of trees in use in bits 7:0, and bits 15:8 are ignored. Values from 1 to 128 are legal. Any other value rejects the packet when its data word arrives. The packet then gives one configuration-error record and changes nothing, and it does not count as cut.

Configuration rules
-------------------

The core holds a configuration header, with pix_ready falling as the FIFO fills, until every earlier level has its closing record in the detection queue. It then checks the header. A rejected header gives one configuration-error record, and the data words of its packet (count entries of its target, fewer if another word type or a pixel reset comes first) are dropped without further records. An accepted packet writes each entry as its last word arrives.

A packet that ends before its count of data words, whatever the cause (a pixel word, a level header, another configuration header or a pixel reset), is cut. A cut packet gives one configuration-error record and leaves the block unconfigured. The entries written before the cut stay written. The word that cuts a level or a packet then takes effect as itself.

The block is configured when all three of the following hold. Each is cleared by a core reset and by any cut packet, and set by a complete packet of the kind given.

* filters loaded: a filter packet with start 0 and count 12
* trees loaded: a tree packet with start 0 and count 512
* tree count loaded: a tree-count packet with a legal value

A complete packet that covers only part of a table changes those entries and leaves the flags as they are. While the block is unconfigured, each level is consumed and closed with a level-error record when it ends (its pixel count met, or cut), and no detection is made.

Level outcomes
--------------

The outcome of a level depends only on the arrived words, never on their timing.

* A level whose pixel count is met completes, and closes with an end-of-level record.
* A level header with a width or height out of range gives a level-error record, after the closing records of the levels before it, and no level is open after it.
* A level cut short by a level header, a configuration header or a pixel reset closes with a level-error record. It scores exactly the windows whose filtered cell rows all arrived, as the specification defines, and nothing else.
* A pixel word with no level open, and a data word with no packet open, are dropped, and each gives a stray-word record.

Detection stream
----------------

========  ==========================================================================
Bits      Field
========  ==========================================================================
47:45     kind
44:40     level
39:31     x, the pixel column of the window's top-left corner
30:22     y, the pixel row of the window's top-left corner
21:0      score, signed, sign-extended from the 19-bit running score
========  ==========================================================================

====  ================  ============================================================
Kind  Record            Fields other than kind
====  ================  ============================================================
0     detection         level, x, y and score of a window that passed every tree
1     end of level      level. Bits 39:27 hold the level's detection count and bits 26:0 the tree engine's busy-cycle count (zero in the level-error record of an unconfigured level or a bad header).
2     level error       as end of level
3     configuration     all zero
      error
4     stray word        all zero
5     pixel reset       level of the level that the reset cut, else zero. Bits 39:0 are zero.
====  ================  ============================================================

The busy-cycle count is a free-running 27-bit count, cleared by a core reset, of the core cycles in which the tree engine had at least one slot occupied and was not stalled by its full detection output buffer. It depends on timing, and it is meant for throughput measurement across levels, not for comparison with the reference model.

Record order
------------

* Every detection of a level precedes that level's closing record (end of level or level error). The order of detections within a level is free.
* Every record of a level follows the closing records of the levels before it.
* Configuration-error records and pixel-reset records follow the closing records of every level before them in the pixel stream.
* Configuration-error and pixel-reset records, and the level-error records that the parser makes, precede every record of the levels after them in the pixel stream.
* Stray-word records are in the order of the words that caused them, and their order against all other records is free.
* When det_ready is low, the block holds the stream back. No record is ever dropped.
