# Abstract of the placed partition for the top's floorplan and placement
read_db $::env(RESULTS_DIR)/3_place.odb

# Every layer that the partition uses is blocked over its whole outline, since the
# signal wiring is not in yet. The TopMetal1 straps stay as the supply pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dbf_dish.lef
