VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 373680 204120 ) ;
COMPONENTS 20 ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 10000 10260 ) N ;
    - spare_00_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 11000 10260 ) N ;
    - spare_00_nand20 NAND2x1_ASAP7_75t_L + FIXED ( 12000 10260 ) N ;
    - spare_00_nand21 NAND2x1_ASAP7_75t_L + FIXED ( 13000 10260 ) N ;
    - spare_00_nor20 NOR2x1_ASAP7_75t_L + FIXED ( 14000 10260 ) N ;
    - spare_00_nor21 NOR2x1_ASAP7_75t_L + FIXED ( 15000 10260 ) N ;
    - spare_00_nand30 NAND3x1_ASAP7_75t_L + FIXED ( 16000 10260 ) N ;
    - spare_00_ao210 AO21x1_ASAP7_75t_L + FIXED ( 17000 10260 ) N ;
    - spare_00_ao220 AO22x1_ASAP7_75t_L + PLACED ( 18000 10260 ) N ;
    - spare_00_oa210 OA21x2_ASAP7_75t_L + FIXED ( 19000 10260 ) N ;
    - spare_00_oa220 OA22x2_ASAP7_75t_L + FIXED ( 20000 10260 ) N ;
    - spare_00_xor20 XOR2x2_ASAP7_75t_L + FIXED ( 21000 10260 ) N ;
    - spare_00_inv0 INVx2_ASAP7_75t_L + FIXED ( 22000 10260 ) N ;
    - spare_00_inv1 INVx2_ASAP7_75t_L + FIXED ( 23000 10260 ) N ;
    - spare_00_buf0 BUFx4_ASAP7_75t_L + FIXED ( 24000 10260 ) N ;
    - spare_00_buf1 BUFx4_ASAP7_75t_L + FIXED ( 25000 10260 ) N ;
    - spare_00_tiehi0 TIEHIx1_ASAP7_75t_L + FIXED ( 26000 10260 ) N ;
    - spare_00_tielo0 TIELOx1_ASAP7_75t_L + FIXED ( 27000 10260 ) N ;
    - far.logic NAND2x1_ASAP7_75t_L + PLACED ( 300000 190000 ) N ;
    - near.logic NAND2x1_ASAP7_75t_L + PLACED ( 12000 12000 ) N ;
END COMPONENTS
END DESIGN
