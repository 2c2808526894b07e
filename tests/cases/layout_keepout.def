# ----------------------------------------------------------------------
# layout_keepout.def : buffer 1.7 um west of tag bank 1
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230364 117450 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4186 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4186 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 115020 N DO 4186 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_store.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 36000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 62000 10000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 88000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 114000 10000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 140000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 166000 10000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 192000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[8\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 60000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[9\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 36000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[10\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 62000 60000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[11\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 88000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[12\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 114000 60000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[13\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 140000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[14\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 166000 60000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[15\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 192000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_log.u_low.u_macro fakeram7_128x64 + FIXED ( 212000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_log.u_high.u_macro fakeram7_128x64 + FIXED ( 212000 40000 ) N + HALO 2000 2000 2000 2000 ;
    - u_keepout_near BUFx2_ASAP7_75t_L + PLACED ( 34030 20000 ) N ;
    - u_keepout_clear BUFx2_ASAP7_75t_L + PLACED ( 33430 30000 ) N ;
END COMPONENTS
END DESIGN
