Cell area of ``ssm_slice`` by module
====================================

Written by ``checks/area_by_module.py`` from the synthesis of commit ``15fe208``. The cells of each unit include those of its submodules, at their LEF sizes, which the floorplan check also uses. The memory wrappers' own cells count with the unit that holds them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 8 10 12 12

   * - Module
     - Instances
     - Cells
     - Cell area (um2)
     - Share
     - Flip-flops
     - Flip-flop area (um2)
     - Other area (um2)
   * - ``tx_scheduler``
     - 1
     - 10,873
     - 1,510.7
     - 22.7%
     - 2,236
     - 652.1
     - 858.7
   * - ``rx_readout``
     - 1
     - 9,513
     - 1,369.7
     - 20.6%
     - 2,108
     - 614.7
     - 755.0
   * - ``clock_recovery``
     - 1
     - 7,940
     - 1,141.8
     - 17.1%
     - 1,633
     - 476.2
     - 665.6
   * - ``rx_extract``
     - 1
     - 4,461
     - 793.6
     - 11.9%
     - 1,770
     - 516.1
     - 277.5
   * - ``tx_writer``
     - 1
     - 2,919
     - 461.5
     - 6.9%
     - 825
     - 240.6
     - 220.9
   * - ``tx_ingress``
     - 1
     - 1,935
     - 400.2
     - 6.0%
     - 1,001
     - 291.9
     - 108.3
   * - ``slice_config``
     - 1
     - 2,629
     - 376.6
     - 5.7%
     - 578
     - 168.5
     - 208.1
   * - ``client_state``
     - 1
     - 2,549
     - 364.8
     - 5.5%
     - 550
     - 160.4
     - 204.4
   * - ``ssm_slice`` (own logic)
     - 1
     - 1,956
     - 167.4
     - 2.5%
     - 36
     - 10.5
     - 156.9
   * - ``queue_bank``
     - 4
     - 631
     - 65.8
     - 1.0%
     - 0
     - 0.0
     - 65.8
   * - ``calendar_ram``
     - 2
     - 111
     - 10.5
     - 0.2%
     - 0
     - 0.0
     - 10.5
   * - ``reset_synchronizer``
     - 1
     - 7
     - 1.1
     - 0.0%
     - 2
     - 0.8
     - 0.3
   * - all standard cells
     - 
     - 45,524
     - 6,663.7
     - 100%
     - 10,739
     - 3,131.8
     - 3,531.9

The 11 memories take 4,063.9 um2, so cells and memories come to 10,727.6 um2. Over the core of 17,013.1 um2 that is a starting utilization of 63.1%.
