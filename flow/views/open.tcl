source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# one corner a session
# with both corners loaded the fast view would take the slow clock-to-output and hide hold at the top
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}

read_db $::env(VIEWS_ODB)
