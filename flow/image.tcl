# ----------------------------------------------------------------------
# image.tcl : layout picture from a stage DEF
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF_FILE)

# Cells are drawn only above a pixel or so, so the picture is taken at
# 0.12 um a pixel and scaled down afterwards. The supply grid and the M7
# reservation would cover the cells, so they are left out.
save_image -resolution 0.12 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    -display_option [list "Misc/Scale bar" true] \
    $::env(IMAGE)
