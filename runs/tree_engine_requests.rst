Tree engine bank requests
=========================

The first placement at LANES = 6 missed clk_core by 9.6 ns at the slow corner, and the worst
paths ended on the tree memories' and bank memories' inputs. The bank scheduler chose each bank's
word from the lanes' pending requests in the same cycle in which the word's address went to the
macro, about 35 logic levels from the slot state to ``A_MEN`` and ``A_ADDR``, with wires of a
millimetre from the lanes in the core's middle to the banks at its north and south edges.

Worst endpoint groups of the trial placement (``make place`` on a copy of the flow, ideal clocks,
no timing repair; failing endpoints, worst slack in ns)::

       2   -9.586 u_tree_engine.tree_ramN.u_macro/A_MEN
     324   -9.478 u_tree_engine.lane[*].u_lane.requestN[N]$_DFF_P_/D
     384   -7.413 u_feature_store.bank_ramN.u_macro/A_DIN[*]
     128   -6.907 u_tree_engine.sN_record[*]$_DFF_P_/D
      54   -6.741 u_feature_store.bank_ramN.u_macro/A_ADDR[*]
      52   -6.522 u_filter_bank.g_tree[*].u_tree.total[N]$_DFF_PNN_/D

Changes
-------

Each lane now prepares its bank need vector and both children's requests a stage ahead, so the
select stage only compares and picks. The grant of each bank is registered in the bank's own
request register (``te_bank``), which drives the macro's address and enable through no logic and
is placed beside it. The retire adds the leaves to the scores in carry-select form from a
registered copy of the group's scores. The root words of a group's first column are computed when
the group enters (``te_root``). Records are unchanged on every bench run.

Result
------

The same flow on the new RTL (trial placement ``v16``)::

      52   -5.449 u_filter_bank.g_tree[*].u_tree.total[N]$_DFF_PNN_/D
     276   -5.215 u_filter_bank.g_tree[*].u_tree.g_filter[N].partial_N_q[N]$_DFF_PNN_/D
      41   -2.486 u_det_queue.out_data[*]$_DFF_PNN_/D
      54   -2.407 u_feature_store.request_addr[*]$_DFF_PNN_/D
      54   -2.313 u_tree_engine.bank[*].u_bank.grant_addr[N]$_DFF_PNN_/D
      47   -1.941 u_tree_engine.skid_data[*]$_DFFE_PNNP_/D

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_core WNS (ns)
     - -9.586
     - -5.449
   * - clk_core TNS (ns)
     - -9384
     - -1930
   * - failing clk_core endpoints
     - 2297
     - 1195
   * - worst tree engine endpoint (ns)
     - -9.586
     - -2.313
   * - placed cells
     - 80613
     - 79250
   * - bench_tree_cycles
     - 4.68
     - 4.74

The filter bank's adder trees are now the worst paths, followed by the detection queue, the
feature store's request address and the bank grants. Placed timing is not yet within 5% of the
period.

With the new lanes, a lane whose byte came from the second read cycle asks for its next word only
in the second read cycle, so that its compare stays out of the bank arbitration. The specification
states the rule under Tree engine, Read cycles. The schedule model follows it and gives 4.75 for
the bench's workload levels (Tree engine schedule model, section Bench workload).
