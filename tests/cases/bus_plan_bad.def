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
COMPONENTS 16 ;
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
NETS 7 ;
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
END NETS
END DESIGN
