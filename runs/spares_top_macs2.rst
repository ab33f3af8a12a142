.. Written by scripts/spare_list.py from build/ice_top_macs2/pnr/final.def; make spare-list-macs2 writes it again.

========== ========= ========= ====== =========
Cluster       x (um)    y (um)  Cells  Area um2
========== ========= ========= ====== =========
spare_00       26.84     93.56     12     1.575
spare_01       76.91     93.56     12     1.575
spare_02      119.89     93.49     12     1.575
spare_03      182.44     93.62     12     1.575
spare_04      236.47     93.58     12     1.575
spare_05      274.79     93.51     12     1.575
spare_06      329.36     93.49     12     1.575
spare_07      390.26     93.67     12     1.575
spare_08      441.04     93.51     12     1.575
spare_09      482.57     93.49     12     1.575
spare_10      545.38     93.67     12     1.575
spare_11      599.76     93.60     12     1.575
spare_12      637.95     93.62     12     1.575
spare_13      691.70     93.51     12     1.575
spare_14       26.89    129.87     12     1.575
spare_15       76.63    129.62     12     1.575
spare_16      120.07    129.71     12     1.575
spare_17      182.29    129.78     12     1.575
spare_18      236.49    129.71     12     1.575
spare_19      274.87    129.85     12     1.575
spare_20      335.25    129.98     12     1.575
spare_21      390.19    129.62     12     1.575
spare_22      442.68    129.83     12     1.575
spare_23      482.50    129.87     12     1.575
spare_24      545.62    129.83     12     1.575
spare_25      599.83    129.53     12     1.575
spare_26      637.56    129.76     12     1.575
spare_27      698.31    129.56     12     1.575
spare_28       26.74    165.53     12     1.575
spare_29       77.31    165.78     12     1.575
spare_30      119.91    165.53     12     1.575
spare_31      182.38    165.55     12     1.575
spare_32      236.54    165.60     12     1.575
spare_33      274.90    165.80     12     1.575
spare_34      329.08    165.80     12     1.575
spare_35      390.23    165.58     12     1.575
spare_36      441.18    165.71     12     1.575
spare_37      482.48    165.76     12     1.575
spare_38      545.53    165.62     12     1.575
spare_39      599.48    165.60     12     1.575
spare_40      637.75    165.96     12     1.575
spare_41      691.63    165.69     12     1.575
========== ========= ========= ====== =========
