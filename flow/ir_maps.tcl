# IR drop pictures, one a supply

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/IR Drop" visible true
gui::set_heatmap IRDrop Layer M1
gui::set_heatmap IRDrop ShowLegend 1
foreach net_name $::env(MTP_IR_NETS) {
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop rebuild
  save_image -resolution 0.25 [file join $::env(REPORTS_DIR) mtp_ir_$net_name.png]
}
