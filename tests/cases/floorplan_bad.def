VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 2130 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 N DO 2130 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 986880 FS DO 2130 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_grid_even.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 560000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_lb_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 12760 ) N ;
    - u_pkt_decoder.state_q_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 900000 13600 ) N ;
    - u_line_writer.count_q_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 800000 10880 ) FS ;
END COMPONENTS
PINS 3 ;
    - det_tvalid + NET det_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 500000 999500 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 600000 500 ) N ;
    - arc_out[0] + NET arc_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 999200 900000 ) W ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_pkt_decoder.state_q_reg CLK ) ( u_line_writer.count_q_reg CLK ) + USE SIGNAL ;
    - arc_out[0] ( PIN arc_out[0] ) ( u_line_writer.count_q_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
