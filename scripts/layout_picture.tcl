# Layout picture of a database, small enough to keep under runs/ (make pictures)
# Metal1 and the filler cells are left out; they fill the picture without showing the floorplan or the routing.
read_db $::env(PICTURE_DB)
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Tracks/*} false} \
  -display_option {{Layers/Metal1} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE_PNG)
