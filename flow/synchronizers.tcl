# yasawa_l2 synchronizer instances

yosys -import

# Elaborate with the hierarchy kept
source $::env(BUILD_DIR)/orfs_vars.tcl
foreach lib $::env(WC_LIB_FILES) { read_liberty -lib $lib }
set arguments [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top yasawa_l2 \
  -G REQ_DEPTH=$::env(REQ_DEPTH)]
foreach dir $::env(INCLUDE_DIRS) { lappend arguments -I$dir }
read_slang {*}$arguments {*}$::env(RTL_FILES)
hierarchy -top yasawa_l2

# List the instance paths of every yl2_sync* module
flatten
tee -q -o $::env(SYNC_LIST) select -list t:\$scopeinfo a:module=$::env(SYNC_PATTERN) %i
