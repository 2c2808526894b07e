# ----------------------------------------------------------------------
# layout_wrong_side.def : lane pin on the wrong edge, bank turned
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 7000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 7000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 197300 N DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_store.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 40000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 50000 40000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 90000 40000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 130000 40000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 170000 40000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 210000 40000 ) S + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 250000 40000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 290000 40000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[8\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 120000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[9\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 50000 120000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[10\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 90000 120000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[11\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 130000 120000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[12\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 170000 120000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[13\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 210000 120000 ) N + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[14\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 250000 120000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_store.g_bank\[15\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 290000 120000 ) N + HALO 2000 2000 2000 2000 ;
    - u_log.u_low.u_macro fakeram7_128x64 + FIXED ( 370000 60000 ) N + HALO 2000 2000 2000 2000 ;
    - u_log.u_high.u_macro fakeram7_128x64 + FIXED ( 370000 100000 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 14 ;
    - hdr0_valid + NET hdr0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 50000 0 ) N ;
    - vrd0_ready + NET vrd0_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 50000 200000 ) N ;
    - hdr1_valid + NET hdr1_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 150000 0 ) N ;
    - vrd1_ready + NET vrd1_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 150000 200000 ) N ;
    - hdr2_valid + NET hdr2_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 250000 200000 ) N ;
    - vrd2_ready + NET vrd2_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 250000 200000 ) N ;
    - hdr3_valid + NET hdr3_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 350000 0 ) N ;
    - vrd3_ready + NET vrd3_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 350000 200000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 201000 200000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 400000 100000 ) N ;
    - err_irq + NET err_irq + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 400000 110000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 110000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 50000 ) N ;
END PINS
END DESIGN
