# Layout picture

source flow/kit.tcl
set level $::env(LEVEL)
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach block $::env(BLOCK_VIEWS) { read_lef build/$block/abstract/$block.lef }
}
read_def $def_file

# Draw the whole die
save_image -resolution 0.2 $image
puts "picture: wrote $image"
