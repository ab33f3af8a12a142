# Deliberate bad change list: spare_11_02 is the cluster's NAND2x1, not a buffer, and the
# stage must refuse it before it changes anything
buffer spare_11_02 avg_wdata[24]$_DFF_P_ SI
