VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bmrx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 54 ;
    - u_unit.data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_unit.data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - u_unit.data_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_unit.data_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_unit.data_q\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) FS ;
    - u_unit.data_q\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - u_unit.data_q\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_unit.data_q\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 1620 ) N ;
    - u_unit.data_q\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - u_unit.data_q\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_unit.data_q\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 1890 ) FS ;
    - u_unit.data_q\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 1890 ) FS ;
    - u_unit.data_q\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_unit.data_q\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - u_unit.data_q\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - u_unit.data_q\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_unit.data_q\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 2430 ) FS ;
    - u_unit.data_q\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
    - u_unit.data_q\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_unit.data_q\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
    - u_unit.data_q\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - u_unit.data_q\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - u_unit.data_q\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 2970 ) FS ;
    - u_unit.data_q\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 2970 ) FS ;
    - u_unit.data_q\[24\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - u_unit.data_q\[25\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 3240 ) N ;
    - u_unit.data_q\[26\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - u_unit.data_q\[27\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - u_unit.data_q\[28\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 3510 ) FS ;
    - u_unit.data_q\[29\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 3510 ) FS ;
    - u_unit.data_q\[30\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - u_unit.data_q\[31\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 3780 ) N ;
    - u_unit.data_q\[32\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 3780 ) N ;
    - u_unit.data_q\[33\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - u_unit.data_q\[34\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4050 ) FS ;
    - u_unit.data_q\[35\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4050 ) FS ;
    - u_unit.data_q\[36\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - u_unit.data_q\[37\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4320 ) N ;
    - u_unit.data_q\[38\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4320 ) N ;
    - u_unit.data_q\[39\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4590 ) FS ;
    - u_unit.data_q\[40\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4590 ) FS ;
    - u_unit.data_q\[41\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4590 ) FS ;
    - u_unit.data_q\[42\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - u_unit.data_q\[43\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 4860 ) N ;
    - u_unit.data_q\[44\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 4860 ) N ;
    - u_unit.data_q\[45\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5130 ) FS ;
    - u_unit.data_q\[46\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5130 ) FS ;
    - u_unit.data_q\[47\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5130 ) FS ;
    - u_unit.data_q\[48\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - u_unit.data_q\[49\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5400 ) N ;
    - u_unit.data_q\[50\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5400 ) N ;
    - u_unit.data_q\[51\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 5670 ) FS ;
    - u_unit.data_q\[52\] SDFHx1_ASAP7_75t_R + PLACED ( 2430 5670 ) FS ;
    - u_unit.data_q\[53\] SDFHx1_ASAP7_75t_R + PLACED ( 3780 5670 ) FS ;
END COMPONENTS
PINS 16 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 7518 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2100 42 ) N ;
    - rx_data[2] + NET rx_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2700 42 ) N ;
    - rx_data[3] + NET rx_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3300 42 ) N ;
    - rx_data[4] + NET rx_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4800 42 ) N ;
    - rx_data[5] + NET rx_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4400 42 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3600 42 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3700 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3780 7518 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 7518 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2100 7518 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2200 7518 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 7518 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5100 7518 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( 0 -144 ) ( 7560 144 )
        + FIXED ( 0 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( 0 -144 ) ( 7560 144 )
        + FIXED ( 0 5700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 0 3000 ) ( 7560 * ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M6 288 + SHAPE STRIPE ( 0 5700 ) ( 7560 * ) + USE GROUND ;
END SPECIALNETS
NETS 65 ;
    - rx_clk ( PIN rx_clk ) ( u_unit.data_q\[0\] CLK ) ( u_unit.data_q\[1\] CLK ) ( u_unit.data_q\[2\] CLK ) ( u_unit.data_q\[3\] CLK ) ( u_unit.data_q\[4\] CLK ) ( u_unit.data_q\[5\] CLK ) ( u_unit.data_q\[6\] CLK ) ( u_unit.data_q\[7\] CLK ) ( u_unit.data_q\[8\] CLK ) ( u_unit.data_q\[9\] CLK ) ( u_unit.data_q\[10\] CLK ) ( u_unit.data_q\[11\] CLK ) ( u_unit.data_q\[12\] CLK ) ( u_unit.data_q\[13\] CLK ) ( u_unit.data_q\[14\] CLK ) ( u_unit.data_q\[15\] CLK ) ( u_unit.data_q\[16\] CLK ) ( u_unit.data_q\[17\] CLK ) ( u_unit.data_q\[18\] CLK ) ( u_unit.data_q\[19\] CLK ) ( u_unit.data_q\[20\] CLK ) ( u_unit.data_q\[21\] CLK ) ( u_unit.data_q\[22\] CLK ) ( u_unit.data_q\[23\] CLK ) ( u_unit.data_q\[24\] CLK ) ( u_unit.data_q\[25\] CLK ) ( u_unit.data_q\[26\] CLK ) + USE CLOCK ;
    - clk_core ( PIN clk_core ) ( u_unit.data_q\[27\] CLK ) ( u_unit.data_q\[28\] CLK ) ( u_unit.data_q\[29\] CLK ) ( u_unit.data_q\[30\] CLK ) ( u_unit.data_q\[31\] CLK ) ( u_unit.data_q\[32\] CLK ) ( u_unit.data_q\[33\] CLK ) ( u_unit.data_q\[34\] CLK ) ( u_unit.data_q\[35\] CLK ) ( u_unit.data_q\[36\] CLK ) ( u_unit.data_q\[37\] CLK ) ( u_unit.data_q\[38\] CLK ) ( u_unit.data_q\[39\] CLK ) ( u_unit.data_q\[40\] CLK ) ( u_unit.data_q\[41\] CLK ) ( u_unit.data_q\[42\] CLK ) ( u_unit.data_q\[43\] CLK ) ( u_unit.data_q\[44\] CLK ) ( u_unit.data_q\[45\] CLK ) ( u_unit.data_q\[46\] CLK ) ( u_unit.data_q\[47\] CLK ) ( u_unit.data_q\[48\] CLK ) ( u_unit.data_q\[49\] CLK ) ( u_unit.data_q\[50\] CLK ) ( u_unit.data_q\[51\] CLK ) ( u_unit.data_q\[52\] CLK ) ( u_unit.data_q\[53\] CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_unit.data_q\[0\] SE ) ( u_unit.data_q\[1\] SE ) ( u_unit.data_q\[2\] SE ) ( u_unit.data_q\[3\] SE ) ( u_unit.data_q\[4\] SE ) ( u_unit.data_q\[5\] SE ) ( u_unit.data_q\[6\] SE ) ( u_unit.data_q\[7\] SE ) ( u_unit.data_q\[8\] SE ) ( u_unit.data_q\[9\] SE ) ( u_unit.data_q\[10\] SE ) ( u_unit.data_q\[11\] SE ) ( u_unit.data_q\[12\] SE ) ( u_unit.data_q\[13\] SE ) ( u_unit.data_q\[14\] SE ) ( u_unit.data_q\[15\] SE ) ( u_unit.data_q\[16\] SE ) ( u_unit.data_q\[17\] SE ) ( u_unit.data_q\[18\] SE ) ( u_unit.data_q\[19\] SE ) ( u_unit.data_q\[20\] SE ) ( u_unit.data_q\[21\] SE ) ( u_unit.data_q\[22\] SE ) ( u_unit.data_q\[23\] SE ) ( u_unit.data_q\[24\] SE ) ( u_unit.data_q\[25\] SE ) ( u_unit.data_q\[26\] SE ) ( u_unit.data_q\[27\] SE ) ( u_unit.data_q\[28\] SE ) ( u_unit.data_q\[29\] SE ) ( u_unit.data_q\[30\] SE ) ( u_unit.data_q\[31\] SE ) ( u_unit.data_q\[32\] SE ) ( u_unit.data_q\[33\] SE ) ( u_unit.data_q\[34\] SE ) ( u_unit.data_q\[35\] SE ) ( u_unit.data_q\[36\] SE ) ( u_unit.data_q\[37\] SE ) ( u_unit.data_q\[38\] SE ) ( u_unit.data_q\[39\] SE ) ( u_unit.data_q\[40\] SE ) ( u_unit.data_q\[41\] SE ) ( u_unit.data_q\[42\] SE ) ( u_unit.data_q\[43\] SE ) ( u_unit.data_q\[44\] SE ) ( u_unit.data_q\[45\] SE ) ( u_unit.data_q\[46\] SE ) ( u_unit.data_q\[47\] SE ) ( u_unit.data_q\[48\] SE ) ( u_unit.data_q\[49\] SE ) ( u_unit.data_q\[50\] SE ) ( u_unit.data_q\[51\] SE ) ( u_unit.data_q\[52\] SE ) ( u_unit.data_q\[53\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_unit.data_q\[0\] SI ) + USE SIGNAL ;
    - u_unit.data_q[0]_qn ( u_unit.data_q\[0\] QN ) ( u_unit.data_q\[1\] SI ) ( u_unit.data_q\[1\] D ) + USE SIGNAL ;
    - u_unit.data_q[1]_qn ( u_unit.data_q\[1\] QN ) ( u_unit.data_q\[2\] SI ) ( u_unit.data_q\[2\] D ) + USE SIGNAL ;
    - u_unit.data_q[2]_qn ( u_unit.data_q\[2\] QN ) ( u_unit.data_q\[3\] SI ) ( u_unit.data_q\[3\] D ) + USE SIGNAL ;
    - u_unit.data_q[3]_qn ( u_unit.data_q\[3\] QN ) ( u_unit.data_q\[4\] SI ) ( u_unit.data_q\[4\] D ) + USE SIGNAL ;
    - u_unit.data_q[4]_qn ( u_unit.data_q\[4\] QN ) ( u_unit.data_q\[5\] SI ) ( u_unit.data_q\[5\] D ) + USE SIGNAL ;
    - u_unit.data_q[5]_qn ( u_unit.data_q\[5\] QN ) ( u_unit.data_q\[6\] SI ) ( u_unit.data_q\[6\] D ) + USE SIGNAL ;
    - u_unit.data_q[6]_qn ( u_unit.data_q\[6\] QN ) ( u_unit.data_q\[7\] SI ) ( u_unit.data_q\[7\] D ) + USE SIGNAL ;
    - u_unit.data_q[7]_qn ( u_unit.data_q\[7\] QN ) ( u_unit.data_q\[8\] SI ) ( u_unit.data_q\[8\] D ) + USE SIGNAL ;
    - u_unit.data_q[8]_qn ( u_unit.data_q\[8\] QN ) ( u_unit.data_q\[9\] SI ) ( u_unit.data_q\[9\] D ) + USE SIGNAL ;
    - u_unit.data_q[9]_qn ( u_unit.data_q\[9\] QN ) ( u_unit.data_q\[10\] SI ) ( u_unit.data_q\[10\] D ) + USE SIGNAL ;
    - u_unit.data_q[10]_qn ( u_unit.data_q\[10\] QN ) ( u_unit.data_q\[11\] SI ) ( u_unit.data_q\[11\] D ) + USE SIGNAL ;
    - u_unit.data_q[11]_qn ( u_unit.data_q\[11\] QN ) ( u_unit.data_q\[12\] SI ) ( u_unit.data_q\[12\] D ) + USE SIGNAL ;
    - u_unit.data_q[12]_qn ( u_unit.data_q\[12\] QN ) ( u_unit.data_q\[13\] SI ) ( u_unit.data_q\[13\] D ) + USE SIGNAL ;
    - u_unit.data_q[13]_qn ( u_unit.data_q\[13\] QN ) ( u_unit.data_q\[14\] SI ) ( u_unit.data_q\[14\] D ) + USE SIGNAL ;
    - u_unit.data_q[14]_qn ( u_unit.data_q\[14\] QN ) ( u_unit.data_q\[15\] SI ) ( u_unit.data_q\[15\] D ) + USE SIGNAL ;
    - u_unit.data_q[15]_qn ( u_unit.data_q\[15\] QN ) ( u_unit.data_q\[16\] SI ) ( u_unit.data_q\[16\] D ) + USE SIGNAL ;
    - u_unit.data_q[16]_qn ( u_unit.data_q\[16\] QN ) ( u_unit.data_q\[17\] SI ) ( u_unit.data_q\[17\] D ) + USE SIGNAL ;
    - u_unit.data_q[17]_qn ( u_unit.data_q\[17\] QN ) ( u_unit.data_q\[18\] SI ) ( u_unit.data_q\[18\] D ) + USE SIGNAL ;
    - u_unit.data_q[18]_qn ( u_unit.data_q\[18\] QN ) ( u_unit.data_q\[19\] SI ) ( u_unit.data_q\[19\] D ) + USE SIGNAL ;
    - u_unit.data_q[19]_qn ( u_unit.data_q\[19\] QN ) ( u_unit.data_q\[20\] SI ) ( u_unit.data_q\[20\] D ) + USE SIGNAL ;
    - u_unit.data_q[20]_qn ( u_unit.data_q\[20\] QN ) ( u_unit.data_q\[21\] SI ) ( u_unit.data_q\[21\] D ) + USE SIGNAL ;
    - u_unit.data_q[21]_qn ( u_unit.data_q\[21\] QN ) ( u_unit.data_q\[22\] SI ) ( u_unit.data_q\[22\] D ) + USE SIGNAL ;
    - u_unit.data_q[22]_qn ( u_unit.data_q\[22\] QN ) ( u_unit.data_q\[23\] SI ) ( u_unit.data_q\[23\] D ) + USE SIGNAL ;
    - u_unit.data_q[23]_qn ( u_unit.data_q\[23\] QN ) ( u_unit.data_q\[24\] SI ) ( u_unit.data_q\[24\] D ) + USE SIGNAL ;
    - u_unit.data_q[24]_qn ( u_unit.data_q\[24\] QN ) ( u_unit.data_q\[25\] SI ) ( u_unit.data_q\[25\] D ) + USE SIGNAL ;
    - u_unit.data_q[25]_qn ( u_unit.data_q\[25\] QN ) ( u_unit.data_q\[26\] SI ) ( u_unit.data_q\[26\] D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_unit.data_q\[26\] QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_unit.data_q\[27\] SI ) + USE SIGNAL ;
    - u_unit.data_q[27]_qn ( u_unit.data_q\[27\] QN ) ( u_unit.data_q\[28\] SI ) ( u_unit.data_q\[28\] D ) + USE SIGNAL ;
    - u_unit.data_q[28]_qn ( u_unit.data_q\[28\] QN ) ( u_unit.data_q\[29\] SI ) ( u_unit.data_q\[29\] D ) + USE SIGNAL ;
    - u_unit.data_q[29]_qn ( u_unit.data_q\[29\] QN ) ( u_unit.data_q\[30\] SI ) ( u_unit.data_q\[30\] D ) + USE SIGNAL ;
    - u_unit.data_q[30]_qn ( u_unit.data_q\[30\] QN ) ( u_unit.data_q\[31\] SI ) ( u_unit.data_q\[31\] D ) + USE SIGNAL ;
    - u_unit.data_q[31]_qn ( u_unit.data_q\[31\] QN ) ( u_unit.data_q\[32\] SI ) ( u_unit.data_q\[32\] D ) + USE SIGNAL ;
    - u_unit.data_q[32]_qn ( u_unit.data_q\[32\] QN ) ( u_unit.data_q\[33\] SI ) ( u_unit.data_q\[33\] D ) + USE SIGNAL ;
    - u_unit.data_q[33]_qn ( u_unit.data_q\[33\] QN ) ( u_unit.data_q\[34\] SI ) ( u_unit.data_q\[34\] D ) + USE SIGNAL ;
    - u_unit.data_q[34]_qn ( u_unit.data_q\[34\] QN ) ( u_unit.data_q\[35\] SI ) ( u_unit.data_q\[35\] D ) + USE SIGNAL ;
    - u_unit.data_q[35]_qn ( u_unit.data_q\[35\] QN ) ( u_unit.data_q\[36\] SI ) ( u_unit.data_q\[36\] D ) + USE SIGNAL ;
    - u_unit.data_q[36]_qn ( u_unit.data_q\[36\] QN ) ( u_unit.data_q\[37\] SI ) ( u_unit.data_q\[37\] D ) + USE SIGNAL ;
    - u_unit.data_q[37]_qn ( u_unit.data_q\[37\] QN ) ( u_unit.data_q\[38\] SI ) ( u_unit.data_q\[38\] D ) + USE SIGNAL ;
    - u_unit.data_q[38]_qn ( u_unit.data_q\[38\] QN ) ( u_unit.data_q\[39\] SI ) ( u_unit.data_q\[39\] D ) + USE SIGNAL ;
    - u_unit.data_q[39]_qn ( u_unit.data_q\[39\] QN ) ( u_unit.data_q\[40\] SI ) ( u_unit.data_q\[40\] D ) + USE SIGNAL ;
    - u_unit.data_q[40]_qn ( u_unit.data_q\[40\] QN ) ( u_unit.data_q\[41\] SI ) ( u_unit.data_q\[41\] D ) + USE SIGNAL ;
    - u_unit.data_q[41]_qn ( u_unit.data_q\[41\] QN ) ( u_unit.data_q\[42\] SI ) ( u_unit.data_q\[42\] D ) + USE SIGNAL ;
    - u_unit.data_q[42]_qn ( u_unit.data_q\[42\] QN ) ( u_unit.data_q\[43\] SI ) ( u_unit.data_q\[43\] D ) + USE SIGNAL ;
    - u_unit.data_q[43]_qn ( u_unit.data_q\[43\] QN ) ( u_unit.data_q\[44\] SI ) ( u_unit.data_q\[44\] D ) + USE SIGNAL ;
    - u_unit.data_q[44]_qn ( u_unit.data_q\[44\] QN ) ( u_unit.data_q\[45\] SI ) ( u_unit.data_q\[45\] D ) + USE SIGNAL ;
    - u_unit.data_q[45]_qn ( u_unit.data_q\[45\] QN ) ( u_unit.data_q\[46\] SI ) ( u_unit.data_q\[46\] D ) + USE SIGNAL ;
    - u_unit.data_q[46]_qn ( u_unit.data_q\[46\] QN ) ( u_unit.data_q\[47\] SI ) ( u_unit.data_q\[47\] D ) + USE SIGNAL ;
    - u_unit.data_q[47]_qn ( u_unit.data_q\[47\] QN ) ( u_unit.data_q\[48\] SI ) ( u_unit.data_q\[48\] D ) + USE SIGNAL ;
    - u_unit.data_q[48]_qn ( u_unit.data_q\[48\] QN ) ( u_unit.data_q\[49\] SI ) ( u_unit.data_q\[49\] D ) + USE SIGNAL ;
    - u_unit.data_q[49]_qn ( u_unit.data_q\[49\] QN ) ( u_unit.data_q\[50\] SI ) ( u_unit.data_q\[50\] D ) + USE SIGNAL ;
    - u_unit.data_q[50]_qn ( u_unit.data_q\[50\] QN ) ( u_unit.data_q\[51\] SI ) ( u_unit.data_q\[51\] D ) + USE SIGNAL ;
    - u_unit.data_q[51]_qn ( u_unit.data_q\[51\] QN ) ( u_unit.data_q\[52\] SI ) ( u_unit.data_q\[52\] D ) + USE SIGNAL ;
    - u_unit.data_q[52]_qn ( u_unit.data_q\[52\] QN ) ( u_unit.data_q\[53\] SI ) ( u_unit.data_q\[53\] D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_unit.data_q\[53\] QN ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_unit.data_q\[0\] D ) + USE SIGNAL ;
    - rx_data[1] ( PIN rx_data[1] ) ( u_unit.data_q\[1\] D ) + USE SIGNAL ;
    - rx_data[2] ( PIN rx_data[2] ) ( u_unit.data_q\[2\] D ) + USE SIGNAL ;
    - rx_data[3] ( PIN rx_data[3] ) ( u_unit.data_q\[3\] D ) + USE SIGNAL ;
    - rx_data[4] ( PIN rx_data[4] ) ( u_unit.data_q\[4\] D ) + USE SIGNAL ;
    - rx_data[5] ( PIN rx_data[5] ) ( u_unit.data_q\[5\] D ) + USE SIGNAL ;
END NETS
END DESIGN
