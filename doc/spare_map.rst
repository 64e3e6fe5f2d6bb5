.. generated-by: scripts/spare_map.py from build/branch_meco/final/final.def

The partition's groups, after the metal-only ECO, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Group
     - X (um)
     - Y (um)
     - Cells
     - In use
   * - ``spare_00``
     - 94.6
     - 82.8
     - 17
     - none
   * - ``spare_01``
     - 245.9
     - 84.8
     - 17
     - none
   * - ``spare_02``
     - 399.9
     - 86.2
     - 17
     - none
   * - ``spare_03``
     - 561.6
     - 84.2
     - 17
     - none
   * - ``spare_04``
     - 88.7
     - 237.8
     - 17
     - none
   * - ``spare_05``
     - 247.2
     - 238.9
     - 17
     - none
   * - ``spare_06``
     - 399.7
     - 238.9
     - 17
     - none
   * - ``spare_07``
     - 561.6
     - 239.6
     - 17
     - aoi
   * - ``spare_08``
     - 87.0
     - 389.5
     - 17
     - none
   * - ``spare_09``
     - 246.2
     - 390.8
     - 17
     - none
   * - ``spare_10``
     - 400.6
     - 390.3
     - 17
     - none
   * - ``spare_11``
     - 556.3
     - 390.3
     - 17
     - none
   * - ``spare_12``
     - 86.3
     - 540.9
     - 17
     - none
   * - ``spare_13``
     - 245.5
     - 541.5
     - 17
     - none
   * - ``spare_14``
     - 403.6
     - 542.0
     - 17
     - none
   * - ``spare_15``
     - 556.5
     - 543.1
     - 17
     - flop
   * - ``spare_16``
     - 89.0
     - 693.2
     - 17
     - none
   * - ``spare_17``
     - 245.2
     - 696.1
     - 17
     - none
   * - ``spare_18``
     - 404.5
     - 691.6
     - 17
     - none
   * - ``spare_19``
     - 558.5
     - 693.0
     - 17
     - mux
   * - ``spare_20``
     - 88.1
     - 872.8
     - 17
     - none
   * - ``spare_21``
     - 244.1
     - 872.6
     - 17
     - none
   * - ``spare_22``
     - 399.4
     - 874.0
     - 17
     - none
   * - ``spare_23``
     - 561.1
     - 846.4
     - 17
     - none
   * - ``spare_24``
     - 558.0
     - 996.0
     - 17
     - none
   * - ``spare_25``
     - 509.9
     - 145.1
     - 17
     - inv
   * - ``spare_26``
     - 508.4
     - 102.4
     - 17
     - none
   * - ``spare_27``
     - 496.1
     - 652.5
     - 17
     - none
   * - ``spare_28``
     - 493.5
     - 606.2
     - 17
     - inv mux oai xnor xor
.. generated-by: scripts/spare_map.py from build/combiner/final/final.def

The top's groups are given in the following table.

.. list-table::
   :header-rows: 1

   * - Group
     - X (um)
     - Y (um)
     - Cells
     - In use
   * - ``spare_00``
     - 85.8
     - 80.8
     - 17
     - none
   * - ``spare_01``
     - 222.7
     - 81.5
     - 17
     - none
   * - ``spare_02``
     - 359.4
     - 81.0
     - 17
     - none
   * - ``spare_03``
     - 495.2
     - 82.4
     - 17
     - none
   * - ``spare_04``
     - 631.3
     - 82.8
     - 17
     - none
   * - ``spare_05``
     - 769.1
     - 80.2
     - 17
     - none
   * - ``spare_06``
     - 902.4
     - 81.7
     - 17
     - none
   * - ``spare_07``
     - 1035.8
     - 80.2
     - 17
     - none
   * - ``spare_08``
     - 1177.4
     - 81.7
     - 17
     - none
   * - ``spare_09``
     - 1312.0
     - 82.2
     - 17
     - none
   * - ``spare_10``
     - 1448.8
     - 82.8
     - 17
     - none
   * - ``spare_11``
     - 1585.0
     - 81.7
     - 17
     - none
   * - ``spare_12``
     - 1723.8
     - 83.0
     - 17
     - none
   * - ``spare_13``
     - 1857.5
     - 79.3
     - 17
     - none
   * - ``spare_14``
     - 1995.7
     - 82.6
     - 17
     - none
   * - ``spare_15``
     - 2134.3
     - 83.3
     - 17
     - none
   * - ``spare_16``
     - 2266.8
     - 80.2
     - 17
     - none
   * - ``spare_17``
     - 2402.8
     - 81.9
     - 17
     - none
   * - ``spare_18``
     - 2543.1
     - 83.3
     - 17
     - none
   * - ``spare_19``
     - 2678.9
     - 81.3
     - 17
     - none
   * - ``spare_20``
     - 87.3
     - 218.9
     - 17
     - none
   * - ``spare_21``
     - 221.9
     - 215.6
     - 17
     - none
   * - ``spare_22``
     - 357.8
     - 215.6
     - 17
     - none
   * - ``spare_23``
     - 497.0
     - 217.4
     - 17
     - none
   * - ``spare_24``
     - 629.8
     - 216.2
     - 17
     - none
   * - ``spare_25``
     - 768.4
     - 217.8
     - 17
     - none
   * - ``spare_26``
     - 905.1
     - 218.5
     - 17
     - none
   * - ``spare_27``
     - 1041.2
     - 216.0
     - 17
     - none
   * - ``spare_28``
     - 1178.1
     - 217.1
     - 17
     - none
   * - ``spare_29``
     - 1314.5
     - 216.2
     - 17
     - none
   * - ``spare_30``
     - 1448.8
     - 216.5
     - 17
     - none
   * - ``spare_31``
     - 1586.8
     - 218.7
     - 17
     - none
   * - ``spare_32``
     - 1722.0
     - 215.1
     - 17
     - none
   * - ``spare_33``
     - 1862.3
     - 217.3
     - 17
     - none
   * - ``spare_34``
     - 1995.9
     - 215.6
     - 17
     - none
   * - ``spare_35``
     - 2131.0
     - 218.5
     - 17
     - none
   * - ``spare_36``
     - 2267.1
     - 216.9
     - 17
     - none
   * - ``spare_37``
     - 2407.8
     - 216.9
     - 17
     - none
   * - ``spare_38``
     - 2539.3
     - 218.7
     - 17
     - none
   * - ``spare_39``
     - 2681.7
     - 217.3
     - 17
     - none
   * - ``spare_40``
     - 2485.6
     - 170.9
     - 17
     - none
   * - ``spare_41``
     - 2490.8
     - 128.4
     - 17
     - none
