# ----------------------------------------------------------------------
# layout_mix_outline.def : 3:2 die, SLVT and hold buffers dominate
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 10000 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
END COMPONENTS
END DESIGN
