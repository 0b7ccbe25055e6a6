# ----------------------------------------------------------------------------
# pictures.tcl : layout and congestion pictures of a database
# ----------------------------------------------------------------------------
# Runs as `openroad -gui` with QT_QPA_PLATFORM=offscreen. PICTURE_ODB names
# the database and PICTURE_PREFIX the output files.

read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] pictures_view.tcl]" false
