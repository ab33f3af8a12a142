# Illegal macros of a top-shaped layout, written by hand for the routed-layout check.
# Tile 0 and averaged bank 0 are legal. Tile 1 is turned FN, tile 2 is only PLACED,
# slot bank 0 overlaps tile 0, slot bank 1 crosses the east edge of the die and slot
# bank 2 stands half a grid step off the 1 nm grid.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ice_top ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
COMPONENTS 7 ;
    - tile_bay\[0\].tile ice_tile + FIXED ( 10000 10000 ) N ;
    - tile_bay\[1\].tile ice_tile + FIXED ( 240000 10000 ) FN ;
    - tile_bay\[2\].tile ice_tile + PLACED ( 480000 10000 ) N ;
    - tile_bay\[0\].slot_bank.memory fakeram_256x128 + FIXED ( 150000 20000 ) N ;
    - tile_bay\[1\].slot_bank.memory fakeram_256x128 + FIXED ( 770000 300000 ) N ;
    - tile_bay\[2\].slot_bank.memory fakeram_256x128 + FIXED ( 480001 300000 ) N ;
    - tile_bay\[0\].averaged_bank.memory fakeram_256x64 + FIXED ( 20000 300000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
