# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a database for the records
# ------------------------------------------------------------------

# Run with QT_QPA_PLATFORM=offscreen, PICTURE_DB and PICTURE_PNG set
read_db $::env(PICTURE_DB)
save_image -width 1600 $::env(PICTURE_PNG)
