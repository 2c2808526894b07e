# ----------------------------------------------------------------------
# eco_moved_register.def : ECO that moves a register, 20% touched
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 12 ;
    - u_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 3054 1080 ) N ;
    - u_reg_2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_reg_3 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - u_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - u_gate_2 AND2x2_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - u_gate_3 AND2x2_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - u_gate_4 AND2x2_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
    - u_store fakeram_256x64 + FIXED ( 19000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 25000 2160 ) N ;
END COMPONENTS
END DESIGN
