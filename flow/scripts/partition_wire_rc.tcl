source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is an average of all layers, near three
# times that of M5, where the tree runs with M4.
set_wire_rc -clock -layer M5
