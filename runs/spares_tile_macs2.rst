.. Written by scripts/spare_list.py from build/ice_tile_macs2/pnr/final.def; make spare-list-macs2 writes it again.

========== ========= ========= ====== =========
Cluster       x (um)    y (um)  Cells  Area um2
========== ========= ========= ====== =========
spare_00        6.55      8.03     12     1.575
spare_01       20.47      8.17     12     1.575
spare_02       34.50      7.99     12     1.575
spare_03       48.60      7.76     12     1.575
spare_04       62.50      7.92     12     1.575
spare_05       76.74      8.01     12     1.575
spare_06       90.92      8.01     12     1.575
spare_07      104.56      7.88     12     1.575
spare_08        6.54     22.88     12     1.575
spare_09       20.38     22.77     12     1.575
spare_10       34.03     22.61     12     1.575
spare_11       48.13     23.04     12     1.575
spare_12       62.51     22.70     12     1.575
spare_13       76.28     22.81     12     1.575
spare_14       90.49     22.86     12     1.575
spare_15      104.63     22.68     12     1.575
spare_16        6.56     38.07     12     1.575
spare_17       20.44     38.07     12     1.575
spare_18       34.45     37.82     12     1.575
spare_19       48.13     38.00     12     1.575
spare_20       62.68     38.16     12     1.575
spare_21       76.44     37.78     12     1.575
spare_22       90.20     37.85     12     1.575
spare_23      104.86     37.91     12     1.575
spare_24        6.24     52.83     12     1.575
spare_25       20.25     52.74     12     1.575
spare_26       34.39     52.72     12     1.575
spare_27       48.53     52.85     12     1.575
spare_28       62.37     52.78     12     1.575
spare_29       76.53     52.69     12     1.575
spare_30       90.34     52.58     12     1.575
spare_31      104.45     52.65     12     1.575
spare_32        6.48     67.66     12     1.575
spare_33       20.47     67.57     12     1.575
spare_34       34.89     67.81     12     1.575
spare_35       48.47     67.61     12     1.575
spare_36       62.50     67.52     12     1.575
spare_37       76.46     67.52     12     1.575
spare_38       90.89     67.75     12     1.575
spare_39      104.73     67.72     12     1.575
========== ========= ========= ====== =========
