Mutants
=======

``signoff run signoff/harmonium.toml --only lock,design,bench,mutants,coverage`` at the default draw and with ``--seed 2`` and ``--seed 3``, after the bench gained a check of pix_ready's release after a core reset and level changes that catch a lost row_ram write in the filter bank. All three runs pass the bars (bench_tree_cycles 4.68 in each).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all
     - Caught, control
     - Survivors
   * - default
     - 28 of 30
     - 19 of 20
     - 2, 30, 103
   * - seed 2
     - 26 of 30
     - 19 of 20
     - 7, 17, 25, 29, 100
   * - seed 3
     - 28 of 30
     - 19 of 20
     - 20, 28, 107

Survivors of the default draw:

* 2, ``u_filter_bank.flush_row[5]`` stuck at 1. Taken as equivalent. flush_row only reaches the row field of the filter bank's output words, which the feature store never reads, and fb_data outside a valid word. A copy of the RTL with that field scrambled every cycle passed all runs. No proof was run.
* 30, ``u_channel_unit.u_luv.g_div[3].sat_v_q`` stuck at 0. Equivalent: the saturation acts only when X = Y = Z = 0, where L = 0 and V = 136 whatever pv is. An exhaustive run over all 2^24 colours found the 7 saturating inputs, all with V unchanged.
* 103, ``u_feature_store.free_pick`` ignoring ``queue_valid[0]``. Still a survivor. It stores a filter word twice in the write queue, and both copies write the same data to the same address, so only the queue's occupancy and hence timing change. 18 pixel-rate cases with heavy bank load showed no difference at the ports.

The survivors of seeds 2 and 3 have no new test yet, and seed 2 meets the bar with no margin. Survivor 95 of the default draw (a lost row_ram write at a level change) is caught only by level widths that line up two internal timings, so it must be checked again after an RTL change to the filter bank.
