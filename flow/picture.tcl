# Layout picture of a level's placed or routed database
set_thread_count 4
read_db $::env(PICTURE_DB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
