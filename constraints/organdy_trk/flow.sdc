# organdy_trk additions for the layout flow

# Scan enable
# The flow leaves the enable free, so that repair pads the shift paths for hold and
# buffers the enable's net. Sign-off holds it by case analysis in every mode, so its
# own paths are never timed there.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
