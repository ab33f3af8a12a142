.. Written by scripts/spare_list.py from build/ice_top_macs2/pnr/final.def; make spare-list-macs2 writes it again.

========== ========= ========= ====== =========
Cluster       x (um)    y (um)  Cells  Area um2
========== ========= ========= ====== =========
spare_00       26.81     93.53     12     1.575
spare_01       77.21     93.67     12     1.575
spare_02      119.82     93.65     12     1.575
spare_03      182.34     93.42     12     1.575
spare_04      236.56     93.60     12     1.575
spare_05      274.82     93.60     12     1.575
spare_06      329.27     93.47     12     1.575
spare_07      390.30     93.56     12     1.575
spare_08      441.33     93.47     12     1.575
spare_09      482.54     93.56     12     1.575
spare_10      545.56     93.24     12     1.575
spare_11      599.37     93.46     12     1.575
spare_12      637.70     93.69     12     1.575
spare_13      691.88     93.51     12     1.575
spare_14       27.03    129.74     12     1.575
spare_15       76.64    129.87     12     1.575
spare_16      119.78    129.76     12     1.575
spare_17      182.54    129.65     12     1.575
spare_18      236.45    129.69     12     1.575
spare_19      275.21    129.65     12     1.575
spare_20      334.98    129.71     12     1.575
spare_21      390.24    129.76     12     1.575
spare_22      442.90    129.71     12     1.575
spare_23      482.61    129.76     12     1.575
spare_24      545.57    129.74     12     1.575
spare_25      599.35    129.69     12     1.575
spare_26      637.88    129.89     12     1.575
spare_27      697.95    129.94     12     1.575
spare_28       26.99    165.60     12     1.575
spare_29       76.94    165.64     12     1.575
spare_30      119.77    165.58     12     1.575
spare_31      182.27    165.69     12     1.575
spare_32      236.36    165.65     12     1.575
spare_33      274.90    165.67     12     1.575
spare_34      329.21    165.69     12     1.575
spare_35      390.38    165.62     12     1.575
spare_36      441.28    165.76     12     1.575
spare_37      482.57    165.73     12     1.575
spare_38      545.62    165.60     12     1.575
spare_39      599.29    165.67     12     1.575
spare_40      637.85    165.85     12     1.575
spare_41      691.60    165.71     12     1.575
========== ========= ========= ====== =========
