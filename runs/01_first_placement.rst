============================================
Run 01: first placement of the full-size RTL
============================================

The first complete RTL was taken through synthesis, floorplan, power grid,
scan swap, global and detailed placement with 8 threads. The netlist had
43,788 cells before placement, the core was 276.48 x 138.24 um and the
utilization before taps was 53.29 %.

Setup at the slow corner (SS, ideal clocks, 5 % derates, 10 % on the macros,
25 ps uncertainty) failed by 588 ps. The worst path ran from the aligner's
read pointer into the pseudo-LRU trees:

.. code-block:: text

   Startpoint: op_store.aligner.head[0]$_DFF_P_
   Endpoint: op_store.replacement.tree[4][1]$_DFFE_PP_
        0.0    0.0 ^ op_store.aligner.head[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      100.6  100.6 ^ op_store.aligner.head[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       ...   (parity XOR tree, line select, way decode, tree update)
       16.9 1698.5 ^ _64020_/Y (INVx1_ASAP7_75t_R)
                   -588.4   slack (VIOLATED)

The replacement update was computed in the same cycle as the aligner's op
selection and the parity check, so one path held the aligner, the parity tree
and the tree update. In the RTL of commit c5930a4 the pseudo-LRU tree is read
when a line is allocated and updated one cycle after the access
(rtl/replacement.sv), which affects only the quality of the replacement
choice. The path does not appear among the worst paths of later runs.

.. list-table:: Run 01 against run 03 (after the RTL changes)
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 03
   * - Setup WNS, SS (ps)
     - -588.4
     - -3.4
   * - Violating endpoints in the report
     - 10 of 10 listed
     - 10 of 10 listed, all under 4 ps

Not checked in this run: hold after a clock tree, routing and congestion.
