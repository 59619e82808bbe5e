# ------------------------------------------------------------------
# def_with_256x256.def   Placed view holding the withdrawn macro
# ------------------------------------------------------------------

# scripts/check_no_256x256.sh must fail on this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_data_way0 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 1 ;
    - u_macro fakeram7_256x256 + PLACED ( 10000 8000 ) N ;
END COMPONENTS
END DESIGN
