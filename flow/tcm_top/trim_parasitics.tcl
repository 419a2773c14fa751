# ----------------------------------------------------------------------------
# trim_parasitics.tcl : parasitics of the trim's sessions
# ----------------------------------------------------------------------------
namespace eval trim {}

# Parasitics from extract.tcl, in a session of its own, since extraction
# drops the router's patches from the database it works on. The placement
# estimate comes first, as the source for the nets that the edits change.
proc trim::read_parasitics {db name} {
  global build
  set spef $build/$name.spef
  exec env EXTRACT_DB=$build/$db EXTRACT_SPEF=$spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
    openroad -no_init -no_splash -threads 4 -exit -log $build/logs/${name}_extract.log \
    $::env(TOP_FLOW)/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
