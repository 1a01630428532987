# Layout picture of a database

# Read the database named by the environment and write a PNG of its placement
read_db $::env(IMAGE_DB)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
exit
