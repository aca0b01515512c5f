Placement on the RTL that passes its testbench
==============================================

The RTL of commit ``108a048`` (re-initialization wait, the dry-move void on a link read full) was
synthesized and placed at both levels with ``make synth layout-report-ssm_slice layout-views
layout-report-dalry_ssm``. All six testbench runs pass on this RTL (``workload`` gives
``FIGURE slice_gbps 10.271``), and sign-off's coverage check passes (3 of 3 items, 97 s).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - WNS at SS (ps)
     - TNS (ps)
     - Trial global route overflow
     - Worst endpoint
   * - ``ssm_slice``
     - 35,532 (8,453 registers)
     - +24.5
     - 0
     - 17 edges, 1 track each
     - ``u_slice_config.counter[287]``
   * - ``dalry_ssm``
     - 16,608
     - -23.4
     - -23.4
     - 2 edges
     - ``mtn_rx_ready`` output

Both levels are within the 47 ps that placement may miss by. The top's netlist did not change since
r03, so its placement was not redone; its worst path moved to ``mtn_rx_ready`` against its 518 ps output
budget when the placed report was taken again with the new slice views. The slice's overflow rose from 6
to 17 single-track edges with the 1,100 added cells; it is left for the global route of the clock-tree
stage to judge, since detailed routing has not been tried.
