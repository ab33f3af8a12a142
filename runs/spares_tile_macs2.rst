.. Written by scripts/spare_list.py from build/ice_tile_macs2/pnr/final.def; make spare-list-macs2 writes it again.

========== ========= ========= ====== =========
Cluster       x (um)    y (um)  Cells  Area um2
========== ========= ========= ====== =========
spare_00        6.62      7.88     12     1.575
spare_01       20.34      7.99     12     1.575
spare_02       34.72      7.92     12     1.575
spare_03       48.26      7.96     12     1.575
spare_04       62.30      7.90     12     1.575
spare_05       76.50      8.03     12     1.575
spare_06       90.15      7.94     12     1.575
spare_07      104.43      8.08     12     1.575
spare_08        6.52     22.88     12     1.575
spare_09       20.02     22.79     12     1.575
spare_10       34.39     22.50     12     1.575
spare_11       48.07     22.68     12     1.575
spare_12       62.63     22.97     12     1.575
spare_13       76.30     22.68     12     1.575
spare_14       90.26     22.73     12     1.575
spare_15      104.64     22.79     12     1.575
spare_16        6.40     37.82     12     1.575
spare_17       20.39     38.07     12     1.575
spare_18       34.47     37.87     12     1.575
spare_19       47.98     37.91     12     1.575
spare_20       62.53     37.91     12     1.575
spare_21       76.57     37.96     12     1.575
spare_22       90.80     38.12     12     1.575
spare_23      104.63     37.91     12     1.575
spare_24        6.75     52.81     12     1.575
spare_25       20.11     52.67     12     1.575
spare_26       34.30     52.83     12     1.575
spare_27       48.19     52.85     12     1.575
spare_28       62.53     52.81     12     1.575
spare_29       76.44     52.83     12     1.575
spare_30       90.49     52.81     12     1.575
spare_31      104.36     52.63     12     1.575
spare_32        6.64     67.68     12     1.575
spare_33       20.44     67.63     12     1.575
spare_34       34.42     67.59     12     1.575
spare_35       48.47     67.66     12     1.575
spare_36       62.13     67.70     12     1.575
spare_37       76.15     67.48     12     1.575
spare_38       90.52     67.61     12     1.575
spare_39      104.59     67.59     12     1.575
========== ========= ========= ====== =========
