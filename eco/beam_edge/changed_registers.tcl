yosys -import

# each level as synthesis reads it, with the assertions left out, and the memories and clock gate cell as black boxes
proc read_level {files} {
  read_liberty -lib $::env(CHANGED_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty -lib $::env(CHANGED_LIBERTY)/fakeram_256x64.lib
  read_liberty -lib $::env(CHANGED_LIBERTY)/fakeram_256x128.lib
  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top pyxis_bt {*}$files
  prep -top pyxis_bt -flatten
  async2sync
  opt_clean
}

read_level $::env(CHANGED_BASE)
design -stash base
read_level $::env(CHANGED_PATCHED)
design -stash patched

# signals of the same name are paired, and each pair that equiv_simple cannot prove equal, with the other pairs
# taken as equal, is a signal whose next state the change alters
design -copy-from base -as base pyxis_bt
design -copy-from patched -as patched pyxis_bt
equiv_make base patched equiv
hierarchy -top equiv
equiv_simple
tee -o $::env(CHANGED_REPORT) equiv_status
