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
     - 83.6
     - 81.9
     - 17
     - none
   * - ``spare_01``
     - 224.6
     - 80.2
     - 17
     - none
   * - ``spare_02``
     - 359.3
     - 83.5
     - 17
     - none
   * - ``spare_03``
     - 493.0
     - 82.4
     - 17
     - none
   * - ``spare_04``
     - 629.6
     - 81.5
     - 17
     - none
   * - ``spare_05``
     - 767.9
     - 80.4
     - 17
     - none
   * - ``spare_06``
     - 904.9
     - 81.5
     - 17
     - none
   * - ``spare_07``
     - 1039.8
     - 81.5
     - 17
     - none
   * - ``spare_08``
     - 1177.8
     - 80.4
     - 17
     - none
   * - ``spare_09``
     - 1312.2
     - 80.8
     - 17
     - none
   * - ``spare_10``
     - 1448.9
     - 80.2
     - 17
     - none
   * - ``spare_11``
     - 1588.3
     - 79.5
     - 17
     - none
   * - ``spare_12``
     - 1721.1
     - 82.6
     - 17
     - none
   * - ``spare_13``
     - 1859.3
     - 81.3
     - 17
     - none
   * - ``spare_14``
     - 1995.0
     - 81.5
     - 17
     - none
   * - ``spare_15``
     - 2131.7
     - 80.6
     - 17
     - none
   * - ``spare_16``
     - 2266.1
     - 82.8
     - 17
     - none
   * - ``spare_17``
     - 2403.7
     - 81.3
     - 17
     - none
   * - ``spare_18``
     - 2541.4
     - 79.3
     - 17
     - none
   * - ``spare_19``
     - 2679.3
     - 81.3
     - 17
     - none
   * - ``spare_20``
     - 86.5
     - 216.0
     - 17
     - none
   * - ``spare_21``
     - 220.9
     - 219.6
     - 17
     - none
   * - ``spare_22``
     - 358.0
     - 218.0
     - 17
     - none
   * - ``spare_23``
     - 494.8
     - 217.3
     - 17
     - none
   * - ``spare_24``
     - 631.1
     - 216.9
     - 17
     - none
   * - ``spare_25``
     - 767.1
     - 216.5
     - 17
     - none
   * - ``spare_26``
     - 904.0
     - 216.9
     - 17
     - none
   * - ``spare_27``
     - 1043.3
     - 217.8
     - 17
     - none
   * - ``spare_28``
     - 1177.9
     - 218.7
     - 17
     - none
   * - ``spare_29``
     - 1312.5
     - 218.0
     - 17
     - none
   * - ``spare_30``
     - 1449.4
     - 214.9
     - 17
     - none
   * - ``spare_31``
     - 1585.6
     - 216.9
     - 17
     - none
   * - ``spare_32``
     - 1718.6
     - 217.1
     - 17
     - none
   * - ``spare_33``
     - 1860.9
     - 218.5
     - 17
     - none
   * - ``spare_34``
     - 1994.4
     - 215.3
     - 17
     - none
   * - ``spare_35``
     - 2129.8
     - 216.7
     - 17
     - none
   * - ``spare_36``
     - 2267.6
     - 215.1
     - 17
     - none
   * - ``spare_37``
     - 2405.9
     - 215.3
     - 17
     - none
   * - ``spare_38``
     - 2541.9
     - 216.7
     - 17
     - none
   * - ``spare_39``
     - 2678.5
     - 217.6
     - 17
     - none
   * - ``spare_40``
     - 2492.7
     - 179.8
     - 17
     - none
   * - ``spare_41``
     - 2489.0
     - 133.3
     - 17
     - none
