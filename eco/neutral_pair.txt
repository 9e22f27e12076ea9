# An inverter pair of spare group 31 on the data input of the packer's verdict bit 4. It changes no
# function, so it tries the metal-only change on the release layout.
connect spare_31_inv0 A packer.verdict[4]$_DFF_P_/D
connect spare_31_inv0 Y eco_verdict_4_inverted
connect spare_31_inv1 A eco_verdict_4_inverted
connect spare_31_inv1 Y eco_verdict_4
connect packer.verdict[4]$_DFF_P_ D eco_verdict_4
