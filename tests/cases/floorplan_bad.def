VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 373680 204120 ) ;
COMPONENTS 20 ;
    - ingress.even_buffer.macro fakeram7_64x256 + FIXED ( 11836 54768 ) FN ;
    - ingress.odd_buffer.macro fakeram7_64x256 + FIXED ( 11836 102600 ) S ;
    - bank0.carry_high.macro fakeram7_256x256 + FIXED ( 51836 2160 ) FN ;
    - bank0.carry_low.macro fakeram7_256x256 + FIXED ( 51836 117960 ) S ;
    - bank1.carry_high.macro fakeram7_256x256 + FIXED ( 115086 2160 ) FN ;
    - bank1.carry_low.macro fakeram7_256x256 + FIXED ( 115086 117960 ) FS ;
    - bank2.carry_high.macro fakeram7_256x256 + FIXED ( 228836 2160 ) FN ;
    - bank2.carry_low.macro fakeram7_256x256 + FIXED ( 228836 100000 ) S ;
    - bank3.carry_high.macro fakeram7_256x256 + FIXED ( 292086 2160 ) N ;
    - bank3.carry_low.macro fakeram7_256x256 + FIXED ( 292086 117960 ) FS ;
    - bank0.parse_state.macro fakeram_256x64 + FIXED ( 150836 2160 ) FN ;
    - bank1.parse_state.macro fakeram_256x64 + FIXED ( 150836 44688 ) FN ;
    - bank2.parse_state.macro fakeram_256x64 + FIXED ( 150836 117480 ) S ;
    - bank3.parse_state.macro fakeram_256x64 + FIXED ( 150836 159960 ) S ;
    - validator.type_table.macro fakeram7_256x32 + FIXED ( 217976 159960 ) FS ;
    - chain.first SDFHx1_ASAP7_75t_L + PLACED ( 180000 100000 ) N ;
    - chain.second SDFHx1_ASAP7_75t_L + PLACED ( 85500 50000 ) N ;
    - plain.flop DFFHQNx1_ASAP7_75t_L + PLACED ( 190000 100000 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 200000 100000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 186000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 400 )
        + PLACED ( 120000 0 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 400 24 )
        + PLACED ( 373680 100000 ) W ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 400 24 )
        + PLACED ( 373680 110000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 400 )
        + PLACED ( 90000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 400 )
        + PLACED ( 95000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -400 -400 ) ( 400 400 )
        + FIXED ( 186000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED M8 800 + SHAPE STRIPE ( 1836 100000 ) ( 371844 * ) + USE POWER ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( chain.first CLK ) ( chain.second CLK ) ( plain.flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain.first SI ) ;
    - link0 ( chain.first QN ) ( chain.second SI ) ;
    - tail0 ( chain.second QN ) ( scan_out_buffer A ) ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) ;
    - data ( plain.flop QN ) ( chain.first D ) ( chain.second D ) ;
END NETS
END DESIGN
