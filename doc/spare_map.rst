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
     - 86.0
     - 79.9
     - 17
     - none
   * - ``spare_01``
     - 221.2
     - 80.4
     - 17
     - none
   * - ``spare_02``
     - 360.6
     - 82.2
     - 17
     - none
   * - ``spare_03``
     - 493.8
     - 81.3
     - 17
     - none
   * - ``spare_04``
     - 629.3
     - 81.3
     - 17
     - none
   * - ``spare_05``
     - 765.2
     - 80.8
     - 17
     - none
   * - ``spare_06``
     - 907.5
     - 80.4
     - 17
     - none
   * - ``spare_07``
     - 1042.0
     - 81.3
     - 17
     - none
   * - ``spare_08``
     - 1174.7
     - 81.0
     - 17
     - none
   * - ``spare_09``
     - 1312.0
     - 82.2
     - 17
     - none
   * - ``spare_10``
     - 1446.8
     - 83.7
     - 17
     - none
   * - ``spare_11``
     - 1587.1
     - 80.6
     - 17
     - none
   * - ``spare_12``
     - 1723.4
     - 81.5
     - 17
     - none
   * - ``spare_13``
     - 1858.2
     - 81.0
     - 17
     - none
   * - ``spare_14``
     - 1993.1
     - 84.6
     - 17
     - none
   * - ``spare_15``
     - 2130.4
     - 81.9
     - 17
     - none
   * - ``spare_16``
     - 2265.5
     - 80.8
     - 17
     - none
   * - ``spare_17``
     - 2402.2
     - 80.6
     - 17
     - none
   * - ``spare_18``
     - 2538.5
     - 81.0
     - 17
     - none
   * - ``spare_19``
     - 2682.0
     - 81.3
     - 17
     - none
   * - ``spare_20``
     - 83.9
     - 217.3
     - 17
     - none
   * - ``spare_21``
     - 217.5
     - 217.8
     - 17
     - none
   * - ``spare_22``
     - 360.7
     - 215.3
     - 17
     - none
   * - ``spare_23``
     - 493.0
     - 218.2
     - 17
     - none
   * - ``spare_24``
     - 628.4
     - 217.4
     - 17
     - none
   * - ``spare_25``
     - 772.3
     - 218.0
     - 17
     - none
   * - ``spare_26``
     - 902.6
     - 216.2
     - 17
     - none
   * - ``spare_27``
     - 1044.7
     - 217.3
     - 17
     - none
   * - ``spare_28``
     - 1177.3
     - 216.0
     - 17
     - none
   * - ``spare_29``
     - 1315.8
     - 217.6
     - 17
     - none
   * - ``spare_30``
     - 1448.2
     - 218.2
     - 17
     - none
   * - ``spare_31``
     - 1583.9
     - 216.5
     - 17
     - none
   * - ``spare_32``
     - 1723.2
     - 215.6
     - 17
     - none
   * - ``spare_33``
     - 1857.0
     - 217.1
     - 17
     - none
   * - ``spare_34``
     - 1995.2
     - 215.8
     - 17
     - none
   * - ``spare_35``
     - 2131.9
     - 216.2
     - 17
     - none
   * - ``spare_36``
     - 2267.9
     - 217.8
     - 17
     - none
   * - ``spare_37``
     - 2405.0
     - 218.2
     - 17
     - none
   * - ``spare_38``
     - 2539.3
     - 217.1
     - 17
     - none
   * - ``spare_39``
     - 2679.5
     - 217.3
     - 17
     - none
   * - ``spare_40``
     - 2490.1
     - 185.8
     - 17
     - none
   * - ``spare_41``
     - 2491.1
     - 141.5
     - 17
     - none
