# Stage setup

set_thread_count $::env(THREADS)

# Silence the kit's known Liberty note on output timing groups
suppress_message STA 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
}
