Technology mapping
==================

At 1ceab43 the synthesized netlist had 64,433 logic cells, over the size ceiling of 64,000, and
5,351 of them were inverters. The ABC script then was the classic mapper (``strash``, ``dch``,
``map -B 0.9``), which maps for delay but keeps many single inverters and buffers between the
restricted list's gates. Two scripts built on ABC's newer mapper (``&nf``, with the same delay
target of 8,695 ps) were each taken through ``make place`` on the same RTL, at two threads, with
ideal clocks and no timing repair.

.. list-table::
   :header-rows: 1

   * - script
     - logic cells
     - placed cells
     - cell area (um2)
     - clk_core WNS (ns)
     - clk_core TNS (ns)
     - failing endpoints
   * - ``map -B 0.9``
     - 64,433
     - 79,250
     - 1,599,893
     - -5.449
     - -1930
     - 1195
   * - ``&dch``, ``&nf``
     - 58,560
     - 72,896
     - 1,590,583
     - -5.344
     - -1033
     - 605
   * - ``&dch``, ``&nf``, then ``&syn2``, ``&if -g``, ``&synch2``, ``&nf``
     - 57,215
     - 71,403
     - 1,635,743
     - -4.296
     - -574
     - 400

The third script is used from here on (flow/abc_delay.script). It costs 2.2% more cell area than
the classic mapper and removes 7,200 cells. Its worst paths are still the filter bank's adder trees
(-4.30 ns); the tree engine's bank grants came to -0.29 ns and the feature store's request address
to -0.26 ns::

   u_filter_bank.g_tree[]              n=  268 wns=  -4.30 tns=   -509.8
   u_channel_unit.u_sums               n=   27 wns=  -1.46 tns=    -18.2
   u_pix_fifo.read_gray[]              n=    5 wns=  -1.23 tns=     -3.3
   u_channel_unit.line_ram             n=    9 wns=  -0.97 tns=     -3.9
   u_tree_engine.lane[]                n=   29 wns=  -0.69 tns=    -14.1
   u_tree_engine.bank[]                n=    9 wns=  -0.29 tns=     -1.4

The first row is the trial placement of tree_engine_requests.rst at four threads.
