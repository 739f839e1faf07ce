# ============================================================================
# equiv_patch.tcl
# Patched RTL proved against an earlier patch's RTL
# ============================================================================
# Both versions keep the same registers, so every register and named net is
# paired by name, and each pair is proved from the pairs one cycle earlier.
# Library cells and macros stay black boxes, shared by both sides. Induction
# is not run, because it has no model of the black boxes.

proc read_version {root name} {
  foreach lib $::env(EQUIV_LIBS) {
    yosys read_liberty -lib $lib
  }
  set files {}
  foreach file $::env(EQUIV_FILES) {
    lappend files [file join $root $file]
  }
  yosys read_slang --top $::env(EQUIV_TOP) {*}$files
  yosys hierarchy -top $::env(EQUIV_TOP)
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys async2sync
  yosys opt_clean
  yosys rename $::env(EQUIV_TOP) $name
  yosys design -stash $name
}

read_version $::env(EQUIV_REFERENCE) reference
read_version $::env(EQUIV_REVISED) revised

# Pairing and proof
yosys design -copy-from reference -as reference reference
yosys design -copy-from revised -as revised revised
yosys equiv_make reference revised equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_status -assert
