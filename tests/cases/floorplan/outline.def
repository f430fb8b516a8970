VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58320 38610 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 127 STEP 54 270 ;
COMPONENTS 7 ;
    - u_cmd_event\/u_queue\/u_macro fakeregfile_64x64 + FIXED ( 47800 7910 ) N ;
    - u_clock_reset\/u_core_mux\/u_mux AO22x2_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - u_clock_reset\/u_div2_mux\/u_mux AO22x2_ASAP7_75t_R + PLACED ( 22000 30000 ) N ;
    - u_unit\/first SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - u_unit\/second SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - u_unit\/third SDFHx1_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -16000 ) ( 800 16000 )
        + FIXED ( 20000 19000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -16000 ) ( 800 16000 )
        + FIXED ( 30000 19000 ) N ;
    - hw_valid + NET hw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 10009 42 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25020 42 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 40016 35 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 38028 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 5400 38035 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5820 38028 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 6224 38035 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6636 38028 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20004 38028 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20400 38035 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40020 38028 ) N ;
    - axil_awready + NET axil_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 40400 38035 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4620 38028 ) N ;
END PINS
NETS 14 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit\/first SI ) + USE SIGNAL ;
    - chain_link ( u_unit\/first QN ) ( u_unit\/second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_unit\/second QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit\/third SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_unit\/third QN ) + USE SIGNAL ;
    - core_clk ( u_clock_reset\/u_core_mux\/u_mux Y ) ( u_unit\/first CLK ) ( u_unit\/second CLK ) + USE CLOCK ;
    - div2_clk ( u_clock_reset\/u_div2_mux\/u_mux Y ) ( u_unit\/third CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( u_clock_reset\/u_core_mux\/u_mux A1 ) + USE CLOCK ;
    - scan_clk ( PIN scan_clk ) ( u_clock_reset\/u_core_mux\/u_mux B1 ) ( u_clock_reset\/u_div2_mux\/u_mux B1 ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_unit\/first SE ) ( u_unit\/second SE ) ( u_unit\/third SE ) + USE SIGNAL ;
    - hw_valid ( PIN hw_valid ) ( u_unit\/first D ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) ( u_unit\/second D ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) ( u_unit\/third D ) + USE SIGNAL ;
    - axil_awvalid ( PIN axil_awvalid ) + USE SIGNAL ;
END NETS
END DESIGN
