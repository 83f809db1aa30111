set platform $::env(PLATFORM_DIR)
set lefs [file join $platform lef]
read_lef [file join $lefs asap7_tech_1x_201209.lef]
read_lef [file join $lefs asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $lefs asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [file join $lefs $::env(FP_MACRO_MASTER).lef]
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
