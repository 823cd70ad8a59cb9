# Bad case of the ECO disturbance check: one cell moved, one flipped and the SRAM moved
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_moves_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 22 ;
    - u_sram fakeram7_256x32 + FIXED ( 20000 4000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - _000001_ NAND2xp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - _000002_ NOR2xp33_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - _000003_ INVx1_ASAP7_75t_L + PLACED ( 1134 0 ) N ;
    - _000004_ AO21x1_ASAP7_75t_L + PLACED ( 1350 0 ) N ;
    - _000005_ OA21x2_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - _000006_ AND2x2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - _000007_ XOR2xp5_ASAP7_75t_L + PLACED ( 2484 0 ) N ;
    - _000008_ BUFx2_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - _000009_ INVx2_ASAP7_75t_L + PLACED ( 864 270 ) FS ;
    - _000010_ NAND3xp33_ASAP7_75t_L + PLACED ( 1134 270 ) FS ;
    - _000011_ OR2x2_ASAP7_75t_L + PLACED ( 1458 270 ) FS ;
    - _000012_ AOI21xp5_ASAP7_75t_L + PLACED ( 1782 270 ) N ;
    - _000013_ OAI21xp5_ASAP7_75t_L + PLACED ( 2106 270 ) FS ;
    - hold100 BUFx2_ASAP7_75t_L + PLACED ( 2430 270 ) FS ;
    - gen_lane\[0\].u_lane.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - gen_lane\[0\].u_lane.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - gen_lane\[1\].u_lane.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - clkbuf_leaf_0_clk_trunk BUFx8_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
