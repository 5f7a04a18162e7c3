VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 22 ;
    - _10_ NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1200 1080 ) N ;
    - u_input_stage.first$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1400 1080 ) N ;
    - u_input_stage.second$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1600 1080 ) N ;
    - u_input_stage.third$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1800 1080 ) N ;
    - _12_ XOR2x1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_L + PLACED ( 2200 1080 ) N ;
    - u_output_stage.u_output_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2400 1080 ) N ;
    - clkbuf_1_gated BUFx4f_ASAP7_75t_L + PLACED ( 2600 1080 ) N ;
    - u_output_stage.result$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2800 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_output_stage.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3200 1080 ) N ;
    - u_output_stage.count\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3400 1080 ) N ;
    - _15_ AND2x2_ASAP7_75t_R + PLACED ( 3600 1080 ) N ;
    - port_buffer_y BUFx2_ASAP7_75t_R + PLACED ( 3800 1080 ) N ;
    - _13_ TIELOx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - _14_ BUFx2_ASAP7_75t_R + PLACED ( 4200 1080 ) N ;
    - spare_apb_0_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 4400 1080 ) N ;
    - spare_apb_0_inv0 INVx1_ASAP7_75t_L + PLACED ( 4600 1080 ) N ;
    - spare_apb_0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 4800 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 500 1080 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R
      + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 20 ;
    - a[0] ( PIN a[0] ) ( _10_ A ) ( _15_ A ) + USE SIGNAL ;
    - a[1] ( PIN a[1] ) ( _10_ B ) + USE SIGNAL ;
    - _1_ ( _10_ Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 1200 * )
      NEW M1 ( 1200 1080 ) ( * 1100 ) ;
    - _1b_ ( hold1 Y ) ( u_input_stage.first$_DFF_P_ D ) + USE SIGNAL ;
    - net.one ( u_input_stage.first$_DFF_P_ QN ) ( _12_ A ) ( u_output_stage.u_output_gate.u_icg ENA )
      ( _11_ A ) + USE SIGNAL ;
    - q3 ( u_input_stage.second$_DFF_P_ QN ) ( _12_ B ) + USE SIGNAL ;
    - _3_ ( _12_ Y ) ( u_input_stage.second$_DFF_P_ D ) + USE SIGNAL ;
    - q4 ( u_input_stage.third$_DFF_P_ QN ) ( _15_ B ) + USE SIGNAL ;
    - m ( _15_ Y ) ( u_input_stage.third$_DFF_P_ D ) ( u_output_stage.count\[0\]$_DFF_P_ D )
      ( u_output_stage.count\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_clk Y ) ( u_input_stage.first$_DFF_P_ CLK ) ( u_input_stage.second$_DFF_P_ CLK )
      ( u_input_stage.third$_DFF_P_ CLK ) ( u_output_stage.u_output_gate.u_icg CLK )
      ( u_output_stage.count\[0\]$_DFF_P_ CLK ) ( u_output_stage.count\[1\]$_DFF_P_ CLK )
      ( spare_apb_0_flop0 CLK ) + USE CLOCK ;
    - gated ( u_output_stage.u_output_gate.u_icg GCLK ) ( clkbuf_1_gated A ) + USE CLOCK ;
    - gated_leaf ( clkbuf_1_gated Y ) ( u_output_stage.result$_DFF_P_ CLK ) + USE CLOCK ;
    - _2_ ( _11_ Y ) ( u_output_stage.result$_DFF_P_ D ) + USE SIGNAL ;
    - q2 ( u_output_stage.result$_DFF_P_ QN ) ( port_buffer_y A ) ( spare_apb_0_flop0 SI ) + USE SIGNAL ;
    - y ( port_buffer_y Y ) ( PIN y ) + USE SIGNAL ;
    - t ( _13_ L ) ( _14_ A ) + USE SIGNAL ;
    - z ( _14_ Y ) ( PIN z ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_output_stage.u_output_gate.u_icg SE ) ( spare_apb_0_flop0 SE ) + USE SIGNAL ;
    - spare_apb_0_low0 ( spare_apb_0_tie0 L ) ( spare_apb_0_inv0 A ) ( spare_apb_0_flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
