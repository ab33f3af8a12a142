#!/bin/bash
# Placed netlists from the routed layouts, without the cells that have no logic:
# placed_netlists.sh FOLDER TILE_DEF [TOP_DEF TILE_LEF] writes FOLDER/ice_tile.v and, with the
# top's DEF and the tile's abstract, FOLDER/ice_top.v, with their logs beside them.

set -uo pipefail
folder=${1:?usage: placed_netlists.sh FOLDER TILE_DEF [TOP_DEF TILE_LEF]}
tile_def=${2:?usage: placed_netlists.sh FOLDER TILE_DEF [TOP_DEF TILE_LEF]}
top_def=${3:-}
tile_lef=${4:-}
platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
      $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef"
mkdir -p "$folder"

NETLIST_LEFS="$lefs" NETLIST_DEF=$tile_def NETLIST_OUT=$folder/ice_tile.v \
    openroad -no_splash -exit tests/scan/placed_netlist.tcl > "$folder/tile_netlist.log" 2>&1 \
    || { tail -5 "$folder/tile_netlist.log"; exit 1; }
if [ -n "$top_def" ]; then
    NETLIST_LEFS="$lefs $tile_lef" NETLIST_DEF=$top_def NETLIST_OUT=$folder/ice_top.v \
        openroad -no_splash -exit tests/scan/placed_netlist.tcl > "$folder/top_netlist.log" 2>&1 \
        || { tail -5 "$folder/top_netlist.log"; exit 1; }
fi
