# Top final report set-up

# Give M8 and M9 the resistance of the extraction rules, which the platform
# leaves out, so that the drop analysis can run over the mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
