# ==============================================================================
# clock_block.def  Stream and result port flops on two clocks
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_block ;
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
COMPONENTS 12 ;
- in_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- in_delay HB1xp67_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
- in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- core_reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- core_reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- out_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
- out_inverter INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- result_in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
- half_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
- result_out_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
- result_gate AND2x2_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 4320 2652 ) N ;
- half_clk + NET half_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 6480 2652 ) N ;
- rx_in_valid[0] + NET rx_in_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1620 0 ) N ;
- rx_out_valid[0] + NET rx_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 4860 0 ) N ;
- result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 7020 0 ) N ;
- result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 8100 0 ) N ;
- result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 9180 0 ) N ;
END PINS
NETS 15 ;
- core_clk ( PIN core_clk ) ( in_reg CLK ) ( core_reg_a CLK ) ( core_reg_b CLK ) ( out_reg CLK ) + USE SIGNAL ;
- half_clk ( PIN half_clk ) ( result_in_reg CLK ) ( half_reg CLK ) ( result_out_reg CLK ) + USE SIGNAL ;
- rx_in_valid[0] ( PIN rx_in_valid[0] ) ( in_buffer A ) + USE SIGNAL ;
- in_buffered ( in_buffer Y ) ( in_delay A ) + USE SIGNAL ;
- in_delayed ( in_delay Y ) ( in_reg D ) + USE SIGNAL ;
- in_stage ( in_reg QN ) ( core_reg_a D ) + USE SIGNAL ;
- core_stage ( core_reg_a QN ) ( core_reg_b D ) + USE SIGNAL ;
- out_stage ( core_reg_b QN ) ( out_reg D ) + USE SIGNAL ;
- out_inverted ( out_reg QN ) ( out_inverter A ) + USE SIGNAL ;
- rx_out_valid[0] ( PIN rx_out_valid[0] ) ( out_inverter Y ) + USE SIGNAL ;
- result_ready ( PIN result_ready ) ( result_in_reg D ) ( result_gate B ) + USE SIGNAL ;
- half_stage ( result_in_reg QN ) ( half_reg D ) + USE SIGNAL ;
- result_stage ( half_reg QN ) ( result_out_reg D ) ( result_gate A ) + USE SIGNAL ;
- result_data[0] ( PIN result_data[0] ) ( result_out_reg QN ) + USE SIGNAL ;
- result_valid ( PIN result_valid ) ( result_gate Y ) + USE SIGNAL ;
END NETS
END DESIGN
