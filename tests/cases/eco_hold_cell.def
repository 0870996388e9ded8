# ==============================================================================
# eco_hold_cell.def  Two-flop block with a wiring-ECO hold buffer and a delay cell
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- launch_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- capture_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- out_gate AND2x2_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- path_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- u_node/eco_hold_716502 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
- path_delay HB4xp67_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5400 2652 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 2700 0 ) N ;
- ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 8100 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( launch_reg CLK ) ( capture_reg CLK ) + USE SIGNAL ;
- enable ( PIN enable ) ( out_gate B ) + USE SIGNAL ;
- ready ( PIN ready ) ( out_gate Y ) + USE SIGNAL ;
- loop ( capture_reg QN ) ( launch_reg D ) ( out_gate A ) + USE SIGNAL ;
- path_0 ( launch_reg QN ) ( path_buffer A ) + USE SIGNAL ;
- path_1 ( path_buffer Y ) ( u_node/eco_hold_716502 A ) + USE SIGNAL ;
- path_2 ( u_node/eco_hold_716502 Y ) ( path_delay A ) + USE SIGNAL ;
- path_3 ( path_delay Y ) ( capture_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
