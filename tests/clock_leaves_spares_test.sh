#!/bin/bash
# Clock leaf count on a database with its clock tree and spares, and on edited copies that must fail
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/4_cts.odb}
work=${2:-build/tests/clock_leaves_spares}
mkdir -p "$work"
if [ ! -f "$database" ]; then
  echo "clock_leaves_spares_test: no database $database"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=0
failed=0

# Edits, each on a fresh copy: the spare or register to move and the net it goes to
cat > "$work/edit.tcl" <<'EOF'
read_db $::env(EDIT_INPUT)
set block [ord::get_db_block]

proc leaf_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# The clock leaf with the most registers, among the leaves that clock a register of the units
# (inside 1) or among those that clock none of them (inside 0)
proc largest_leaf {units inside} {
  set best ""
  set best_count 0
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set names [leaf_registers $net]
    set matched 0
    foreach unit $units {
      incr matched [llength [lsearch -all -glob $names $unit/*]]
    }
    if { [llength $names] > $best_count && ($inside ? $matched > 0 : [llength $names] > 0 && $matched == 0) } {
      set best $net
      set best_count [llength $names]
    }
  }
  if { $best eq "" } {
    error "no clock leaf found"
  }
  return $best
}

proc spare_flop {} {
  set names {}
  foreach inst [$::block getInsts] {
    if { [string match spare_* [$inst getName]] && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  if { ![llength $names] } {
    error "no spare flop in the database"
  }
  return [$::block findInst [lindex [lsort $names] 0]]
}

# An ECO clears dont_touch before it reconnects a spare
proc move_clock {inst net} {
  set clock [$inst findITerm CLK]
  $inst setDoNotTouch 0
  if { [$clock getNet] ne "NULL" } {
    [$clock getNet] setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $clock disconnect
  $clock connect $net
}

switch $::env(EDIT) {
  spare_on_decoder_leaf {
    set net [largest_leaf u_col_decoder 1]
    move_clock [spare_flop] $net
  }
  spare_on_other_leaf {
    set net [largest_leaf {u_col_decoder u_csr_bridge} 0]
    move_clock [spare_flop] $net
  }
  register_off_clock {
    set net [largest_leaf u_col_decoder 1]
    set register [$block findInst [lindex [lsort [lsearch -all -inline -glob [leaf_registers $net] u_col_decoder/*]] 0]]
    set tie_net [[[spare_flop] findITerm CLK] getNet]
    move_clock $register $tie_net
  }
}
puts "edit: [$net getName] now carries [llength [leaf_registers $net]] registers"
write_db $::env(EDIT_OUTPUT)
EOF

# Count one database: check NAME DATABASE LIMIT STATUS LINE, where LINE must appear in the output
check() {
  local name=$1 file=$2 limit=$3 want_status=$4 want_line=$5
  local status=0
  CLOCK_DB=$file MAX_LEAF_SINKS=$limit timeout 300 openroad -no_init -exit -threads 2 scripts/clock_leaves.tcl \
    > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq "$want_status" ] && grep -qE -- "$want_line" "$work/$name.log"; then
    echo "PASS $name: exit $status, $(grep -E -- "$want_line" "$work/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status (wanted $want_status), output:"
    grep -v '^\[INFO\|^OpenROAD\|^Features\|license' "$work/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

edit() {
  local name=$1
  if EDIT=$name EDIT_INPUT=$database EDIT_OUTPUT=$work/$name.odb timeout 300 openroad -no_init -exit -threads 2 \
    "$work/edit.tcl" > "$work/${name}_edit.log" 2>&1; then
    grep '^edit:' "$work/${name}_edit.log"
    return 0
  fi
  echo "FAIL $name: the edit did not run"
  tail -n 5 "$work/${name}_edit.log" | sed 's/^/  /'
  failed=$((failed + 1))
  return 1
}

check intact "$database" 6 0 "^spare flops with a tied clock pin: [1-9]"

# Registers on the edited leaf, less the one that the edit added
leaf_limit() {
  local count
  count=$(sed -n 's/^edit: .* now carries \([0-9]*\) registers$/\1/p' "$work/${1}_edit.log")
  echo $((count - 1))
}

# The spare makes col_decoder's largest leaf one register too many: 7 over the allowance of 6
if edit spare_on_decoder_leaf; then
  limit=$(leaf_limit spare_on_decoder_leaf)
  check spare_on_decoder_leaf "$work/spare_on_decoder_leaf.odb" "$limit" 1 \
    "^u_col_decoder: largest leaf $((limit + 1)) registers .*, 1 leaves over $limit"
fi

# The largest leaf of the other units with a spare on it, against that leaf's own count
if edit spare_on_other_leaf; then
  limit=$(leaf_limit spare_on_other_leaf)
  check spare_on_other_leaf_before "$database" "$limit" 0 "^clock leaves: PASS"
  check spare_on_other_leaf "$work/spare_on_other_leaf.odb" "$limit" 1 \
    "^spare: largest leaf $((limit + 1)) registers .*, 1 leaves over $limit"
fi

if edit register_off_clock; then
  check register_off_clock "$work/register_off_clock.odb" 6 1 "^1 registers on no clock net, among them u_col_decoder/"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
