# Hand-written for the supply grid check: the base case's grid with a new cell on both supplies, its nets and elements in another order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 173 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 173 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 173 BY 1 STEP 460 0 ;
TRACKS X 460 DO 108 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 65 STEP 920 LAYER met4 ;
VIAS 4 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 400 400 400  ;
END VIAS
COMPONENTS 3 ;
    - u_arbiter.grant_q_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 40020 10880 ) N ;
    - u_arbiter.grant_d sky130_fd_sc_hd__nand2_1 + PLACED ( 40020 13600 ) FS ;
    - u_arbiter.wait_q_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 45080 10880 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VPWR ( PIN VPWR ) ( u_arbiter.grant_q_reg VPWR ) ( u_arbiter.grant_q_reg VPB ) ( u_arbiter.grant_d VPWR ) ( u_arbiter.grant_d VPB )
      ( u_arbiter.wait_q_reg VPWR ) ( u_arbiter.wait_q_reg VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 19040 ) ( 89880 19040 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 89880 13600 )
      NEW met4 1600 + SHAPE STRIPE ( 30000 10640 ) ( * 49360 )
      NEW met5 1600 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW met4 0 + SHAPE STRIPE ( 30000 30000 ) via5_6_1600_1600_1_1_1600_1600
      NEW met3 330 + SHAPE DRCFILL ( 29210 19040 ) ( 30790 19040 )
      NEW met3 0 + SHAPE STRIPE ( 30000 19040 ) via4_5_1600_480_1_4_400_400
      NEW met2 370 + SHAPE DRCFILL ( 29230 19040 ) ( 30770 19040 )
      NEW met2 0 + SHAPE STRIPE ( 30000 19040 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 30000 19040 ) via2_3_1600_480_1_5_320_320
      NEW met3 330 + SHAPE DRCFILL ( 29210 13600 ) ( 30790 13600 )
      NEW met3 0 + SHAPE STRIPE ( 30000 13600 ) via4_5_1600_480_1_4_400_400
      NEW met2 370 + SHAPE DRCFILL ( 29230 13600 ) ( 30770 13600 )
      NEW met2 0 + SHAPE STRIPE ( 30000 13600 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 30000 13600 ) via2_3_1600_480_1_5_320_320 ;
    - VGND ( PIN VGND ) ( u_arbiter.grant_q_reg VGND ) ( u_arbiter.grant_q_reg VNB ) ( u_arbiter.grant_d VGND ) ( u_arbiter.grant_d VNB )
      ( u_arbiter.wait_q_reg VGND ) ( u_arbiter.wait_q_reg VNB ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 100000 45000 ) ( 0 45000 )
      NEW met3 330 + SHAPE DRCFILL ( 59210 10880 ) ( 60790 10880 )
      NEW met3 0 + SHAPE STRIPE ( 60000 10880 ) via4_5_1600_480_1_4_400_400
      NEW met2 370 + SHAPE DRCFILL ( 59230 10880 ) ( 60770 10880 )
      NEW met2 0 + SHAPE STRIPE ( 60000 10880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 60000 10880 ) via2_3_1600_480_1_5_320_320
      NEW met3 330 + SHAPE DRCFILL ( 59210 16320 ) ( 60790 16320 )
      NEW met3 0 + SHAPE STRIPE ( 60000 16320 ) via4_5_1600_480_1_4_400_400
      NEW met2 370 + SHAPE DRCFILL ( 59230 16320 ) ( 60770 16320 )
      NEW met2 0 + SHAPE STRIPE ( 60000 16320 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 60000 16320 ) via2_3_1600_480_1_5_320_320
      NEW met4 1600 + SHAPE STRIPE ( 60000 10640 ) ( 60000 49360 )
      NEW met4 0 + SHAPE STRIPE ( 60000 45000 ) via5_6_1600_1600_1_1_1600_1600
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 89880 10880 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 89880 16320 ) ;
END SPECIALNETS
END DESIGN
