Cell area of ``ssm_slice`` by module
====================================

Written by ``checks/area_by_module.py`` from the synthesis of commit ``e39785a``. The cells of each unit include those of its submodules, at their LEF sizes, which the floorplan check also uses. The memory wrappers' own cells count with the unit that holds them.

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
     - 10,845
     - 1,509.8
     - 22.7%
     - 2,236
     - 652.2
     - 857.6
   * - ``rx_readout``
     - 1
     - 9,551
     - 1,372.5
     - 20.6%
     - 2,108
     - 614.7
     - 757.8
   * - ``clock_recovery``
     - 1
     - 7,895
     - 1,136.8
     - 17.1%
     - 1,633
     - 476.2
     - 660.6
   * - ``rx_extract``
     - 1
     - 4,954
     - 799.7
     - 12.0%
     - 1,770
     - 516.2
     - 283.5
   * - ``tx_writer``
     - 1
     - 2,928
     - 457.9
     - 6.9%
     - 825
     - 240.6
     - 217.2
   * - ``tx_ingress``
     - 1
     - 1,936
     - 400.2
     - 6.0%
     - 1,001
     - 291.9
     - 108.3
   * - ``slice_config``
     - 1
     - 2,584
     - 374.1
     - 5.6%
     - 578
     - 168.5
     - 205.6
   * - ``client_state``
     - 1
     - 2,409
     - 360.1
     - 5.4%
     - 550
     - 160.4
     - 199.7
   * - ``ssm_slice`` (own logic)
     - 1
     - 1,891
     - 160.0
     - 2.4%
     - 36
     - 10.5
     - 149.5
   * - ``queue_bank``
     - 4
     - 628
     - 65.2
     - 1.0%
     - 0
     - 0.0
     - 65.2
   * - ``calendar_ram``
     - 2
     - 105
     - 10.2
     - 0.2%
     - 0
     - 0.0
     - 10.2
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
     - 45,733
     - 6,647.6
     - 100%
     - 10,739
     - 3,131.9
     - 3,515.7

The 11 memories take 4,063.9 um2, so cells and memories come to 10,711.5 um2. Over the core of 17,013.1 um2 that is a starting utilization of 63.0%.
