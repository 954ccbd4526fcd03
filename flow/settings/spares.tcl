# Spare-cell groups of the final revision's layout

set spare_prefix spare_
# kind and master of each cell of a group, in the order they are placed: the
# first list along the lower row, the second along the row above it
set spare_rows {
    {{tielo TIELOx1_ASAP7_75t_L} {nand2_0 NAND2xp5_ASAP7_75t_L} {nand2_1 NAND2xp5_ASAP7_75t_L}
     {nor2_0 NOR2xp33_ASAP7_75t_L} {nor2_1 NOR2xp33_ASAP7_75t_L} {inv_0 INVx1_ASAP7_75t_L}
     {inv_1 INVx1_ASAP7_75t_L}}
    {{xor2 XOR2xp5_ASAP7_75t_L} {xnor2 XNOR2xp5_ASAP7_75t_L} {aoi22 AOI22xp5_ASAP7_75t_L}
     {oai22 OAI22xp5_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L} {dff SDFHx1_ASAP7_75t_L}}
}
set spare_tie tielo
set spare_flop dff
# Reach: every point of the standard-cell area lies within this distance of a
# grid point, which sets each region's grid
set spare_reach 14.5
# Depth of the strips along the pin edges that hold the port buffers
set spare_pin_strip 4.0

# Hold margin of the repairs: kept for the ECO, which may add no buffer
set hold_margin 10
