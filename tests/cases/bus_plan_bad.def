VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 373680 204120 ) ;
TRACKS Y 10000 DO 4 STEP 50000 LAYER M6 ;
TRACKS Y 100000 DO 1 STEP 1000 LAYER M4 ;
TRACKS Y 105000 DO 1 STEP 1000 LAYER M2 ;
VIAS 1 ;
    - pad6 + RECT M6 ( -100 -144 ) ( 100 144 ) ;
END VIAS
COMPONENTS 27 ;
    - context_path.banks\[1\].context_bank.carry_high.macro fakeram7_256x256 + FIXED ( 115086 2160 ) N ;
    - context_path.banks\[1\].context_bank.carry_low.macro fakeram7_256x256 + FIXED ( 115086 117960 ) FS ;
    - context_path.banks\[2\].context_bank.carry_high.macro fakeram7_256x256 + FIXED ( 228836 2160 ) N ;
    - context_path.banks\[2\].context_bank.carry_low.macro fakeram7_256x256 + FIXED ( 228836 117960 ) FS ;
    - source.bit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
    - source.bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 40000 ) N ;
    - source.bit\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
    - source.bit\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 140000 ) N ;
    - extra.stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 150000 40000 ) N ;
    - sink.bit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 160000 20000 ) N ;
    - sink.bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 160000 40000 ) N ;
    - sink.bit\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 360000 190000 ) N ;
    - sink.bit\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 160000 140000 ) N ;
    - other.bit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - other.bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 101000 ) N ;
    - far.bit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300000 100000 ) N ;
    - far.bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300000 101000 ) N ;
    - west.bit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - west.bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 20000 ) N ;
    - _000001_ AND2x2_ASAP7_75t_L + PLACED ( 10000 15000 ) N ;
    - rebuffer1 BUFx4_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
    - rebuffer2 INVx3_ASAP7_75t_L + PLACED ( 70000 120000 ) N ;
    - _000002_ OR2x2_ASAP7_75t_L + PLACED ( 100000 190000 ) N ;
    - clone_1_split_1_east_gate_latch_gate ICGx1_ASAP7_75t_L + PLACED ( 100000 180000 ) N ;
    - east.bit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 105000 190000 ) N ;
    - east.bit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 105000 180000 ) N ;
    - east.bit\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 105000 100000 ) N ;
    - _000003_ TIELOx1_ASAP7_75t_L + PLACED ( 5000 190000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 100000 60000 ) ( 160000 60000 )
      NEW M6 0 + SHAPE STRIPE ( 130000 10000 ) pad6
      NEW M6 200000 + SHAPE STRIPE ( 228836 102000 ) ( 262086 102000 )
      NEW M4 10000 + SHAPE STRIPE ( 228836 100000 ) ( 262086 100000 ) ;
END SPECIALNETS
NETS 15 ;
    - bit0 ( source.bit\[0\]$_DFF_P_ QN ) ( sink.bit\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 100675 20135 ) ( 160675 * ) ;
    - bit1_first ( source.bit\[1\]$_DFF_P_ QN ) ( extra.stage$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 100675 40135 ) ( 150675 * ) ;
    - bit1_second ( extra.stage$_DFF_P_ QN ) ( sink.bit\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 150675 40135 ) ( 160675 * ) ;
    - bit2 ( source.bit\[2\]$_DFF_P_ QN ) ( sink.bit\[2\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M5 ( 100675 60135 ) ( * 100135 )
      NEW M4 ( 100675 100135 ) ( 120000 * )
      NEW M2 ( 120000 100135 ) ( 140000 * )
      NEW M4 ( 140000 100135 ) ( 360675 * )
      NEW M5 ( 360675 100135 ) ( * 190135 ) ;
    - bit3 ( source.bit\[3\]$_DFF_P_ QN ) ( sink.bit\[3\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M5 ( 100675 140135 ) ( * 2200 ) ( * 200000 ) ( * 140135 )
      NEW M6 ( 100675 140135 ) ( 160675 * ) ;
    - other0 ( other.bit\[0\]$_DFF_P_ QN ) ( far.bit\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 10675 100135 ) ( 300675 * ) ;
    - other1 ( other.bit\[1\]$_DFF_P_ QN ) ( far.bit\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M6 ( 10675 101135 ) ( 300675 * ) ;
    - west0 ( west.bit\[0\]$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL
      + ROUTED M2 ( 5675 10135 ) ( 10135 * ) ( * 15135 ) ;
    - west1 ( west.bit\[1\]$_DFF_P_ QN ) ( _000001_ B ) + USE SIGNAL
      + ROUTED M2 ( 5675 20135 ) ( 10270 * ) ( * 15135 ) ;
    - _000011_ ( _000001_ Y ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M4 ( 10405 15135 ) ( 40135 * )
      NEW M5 ( 40135 15135 ) ( * 60135 ) ;
    - net1 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL
      + ROUTED M4 ( 40405 60135 ) ( 70135 * )
      NEW M5 ( 70135 60135 ) ( * 120135 ) ;
    - net2 ( rebuffer2 Y ) ( _000002_ A ) ( clone_1_split_1_east_gate_latch_gate ENA ) + USE SIGNAL
      + ROUTED M4 ( 70405 120135 ) ( 100135 * )
      NEW M5 ( 100135 120135 ) ( * 190135 ) ;
    - east0 ( _000002_ Y ) ( east.bit\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 100405 190135 ) ( 105135 * ) ;
    - east_clock ( clone_1_split_1_east_gate_latch_gate GCLK ) ( east.bit\[1\]$_DFF_P_ CLK ) + USE SIGNAL
      + ROUTED M2 ( 100675 180135 ) ( 105135 * ) ;
    - tie0 ( _000003_ L ) ( east.bit\[2\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 5135 190135 ) ( 105135 * )
      NEW M5 ( 105135 190135 ) ( * 100135 ) ;
END NETS
END DESIGN
