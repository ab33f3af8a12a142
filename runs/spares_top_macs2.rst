.. Written by scripts/spare_list.py from build/ice_top_macs2/pnr/final.def; make spare-list-macs2 writes it again.

========== ========= ========= ====== =========
Cluster       x (um)    y (um)  Cells  Area um2
========== ========= ========= ====== =========
spare_00       26.99     93.35     12     1.575
spare_01       77.01     93.47     12     1.575
spare_02      119.92     93.46     12     1.575
spare_03      182.56     93.51     12     1.575
spare_04      236.57     93.58     12     1.575
spare_05      274.86     93.38     12     1.575
spare_06      329.21     93.44     12     1.575
spare_07      390.11     93.53     12     1.575
spare_08      441.05     93.42     12     1.575
spare_09      482.95     93.49     12     1.575
spare_10      545.71     93.22     12     1.575
spare_11      599.43     93.53     12     1.575
spare_12      637.82     93.69     12     1.575
spare_13      691.68     93.62     12     1.575
spare_14       27.25    129.71     12     1.575
spare_15       76.53    129.58     12     1.575
spare_16      119.67    129.83     12     1.575
spare_17      182.52    129.76     12     1.575
spare_18      236.52    129.67     12     1.575
spare_19      274.91    129.65     12     1.575
spare_20      335.28    129.69     12     1.575
spare_21      390.04    129.87     12     1.575
spare_22      442.76    129.80     12     1.575
spare_23      482.56    129.83     12     1.575
spare_24      545.60    129.71     12     1.575
spare_25      599.33    129.83     12     1.575
spare_26      637.75    129.85     12     1.575
spare_27      698.26    129.85     12     1.575
spare_28       26.95    165.87     12     1.575
spare_29       77.12    165.76     12     1.575
spare_30      119.68    165.69     12     1.575
spare_31      182.43    165.73     12     1.575
spare_32      236.55    165.62     12     1.575
spare_33      274.95    165.76     12     1.575
spare_34      329.18    165.62     12     1.575
spare_35      390.24    165.60     12     1.575
spare_36      440.98    165.51     12     1.575
spare_37      482.40    165.78     12     1.575
spare_38      546.36    165.67     12     1.575
spare_39      599.48    165.73     12     1.575
spare_40      637.44    165.73     12     1.575
spare_41      691.65    165.64     12     1.575
========== ========= ========= ====== =========
