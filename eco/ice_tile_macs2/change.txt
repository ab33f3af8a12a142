# Metal-only changes of the derivative's routed tile
#
# One edit a line, as "buffer SPARE INSTANCE PIN": the spare buffer SPARE takes the net
# that reaches INSTANCE/PIN, and the pin moves onto the spare's output. Names are those
# of the timing reports. Each edit has its reason on the line above.

# Thinnest functional hold margin at the fast corner: +8.7 ps on the scan link from
# avg_wdata[7] into avg_wdata[24] (setup +592.5 ps), from spare cluster 11, 6.6 um away
buffer spare_11_07 avg_wdata[24]$_DFF_P_ SI
