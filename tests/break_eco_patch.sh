#!/bin/bash
# Bad copies of an ECO patch, each of which eco_connect.tcl must refuse
set -u
if [ $# -ne 3 ]; then
  echo "usage: break_eco_patch.sh START.odb PATCH WORK_FOLDER" >&2
  exit 2
fi
start=$1
patch=$2
work=$3
openroad=${OPENROAD:-openroad -no_init -exit -threads 4}
rm -rf "$work"
mkdir -p "$work"
failures=0

connect() {
  env ECO_START="$1" ECO_NETLIST_PATCH="$2" ECO_DEF="$3/patched.def" ${4:+ECO_ODB="$4"} \
    $openroad flow/scripts/eco_connect.tcl > "$3/connect.log" 2>&1
}

# Statements of the patch
strip() { sed -e 's/#.*//' "$patch"; }
spare=$(strip | awk '$1 == "use" { print $2; exit }')
new_nets=$(strip | awk '$1 == "net" { print $2 }')
connect_net=$(strip | awk -v nets=" $(echo $new_nets) " \
  '$1 == "connect" && index(nets, " " $3 " ") == 0 { print $3; exit }')
read -r move_pin move_net < <(strip | awk '$1 == "move" { print $2, $3; exit }')
if [ -z "$spare" ] || [ -z "$connect_net" ] || [ -z "$move_pin" ]; then
  echo "FAIL  $patch needs a use line, a connect line onto an existing net and a move line"
  exit 1
fi
move_cell=${move_pin%/*}

# The good patch must pass, and its database has the spare really used.
mkdir -p "$work/good"
if connect "$start" "$patch" "$work/good" "$work/good/used.odb"; then
  echo "PASS  the patch itself is accepted"
else
  echo "FAIL  the patch itself is refused:"
  grep "ECO PATCH" "$work/good/connect.log"
  exit 1
fi

# An output pin of the first moved cell
cat > "$work/output_pin.tcl" <<EOF
read_db $start
set inst [[ord::get_db_block] findInst {$move_cell}]
foreach iterm [\$inst getITerms] {
  if {[\$iterm isOutputSignal]} {
    puts "OUTPUT [[\$iterm getMTerm] getName]"
    break
  }
}
EOF
output=$($openroad "$work/output_pin.tcl" 2>&1 | awk '$1 == "OUTPUT" { print $2 }')
if [ -z "$output" ]; then
  echo "FAIL  no output pin found on $move_cell"
  exit 1
fi

# expect NAME MESSAGE START: runs the copy in $work/NAME/patch.eco
expect() {
  local folder=$work/$1
  if connect "${3:-$start}" "$folder/patch.eco" "$folder"; then
    echo "FAIL  $1: accepted"
    failures=$((failures + 1))
  elif ! grep -F -q -- "$2" "$folder/connect.log"; then
    echo "FAIL  $1: refused without '$2'"
    grep "ECO PATCH" "$folder/connect.log" | head -5
    failures=$((failures + 1))
  elif [ -e "$folder/patched.def" ]; then
    echo "FAIL  $1: refused, but a patched DEF was written"
    failures=$((failures + 1))
  else
    echo "PASS  $1: $(grep -F -m1 -- "$2" "$folder/connect.log")"
  fi
}

copy() {
  mkdir -p "$work/$1"
  sed "$2" "$patch" > "$work/$1/patch.eco"
  if cmp -s "$patch" "$work/$1/patch.eco"; then
    echo "FAIL  $1: the copy equals the patch"
    failures=$((failures + 1))
  fi
}

append() {
  mkdir -p "$work/$1"
  { cat "$patch"; printf '%s\n' "$2"; } > "$work/$1/patch.eco"
}

quote() { printf '%s' "$1" | sed -e 's/[]\/$*.^[]/\\&/g'; }

append spare_used_twice "use $spare"
expect spare_used_twice "spare $spare is used twice"

mkdir -p "$work/spare_already_used"
cp "$patch" "$work/spare_already_used/patch.eco"
expect spare_already_used "spare $spare is already used" "$work/good/used.odb"

copy unknown_spare "s/$(quote "$spare")/spare_99_99_nand2/g"
expect unknown_spare "unknown instance spare_99_99_nand2"

append output_moved "move $move_cell/$output $move_net"
expect output_moved "move of $move_cell/$output, which is not an input"

copy unknown_pin "s|^move $(quote "$move_pin") |move $(quote "$move_cell")/NOPIN |"
expect unknown_pin "unknown pin $move_cell/NOPIN"

copy unknown_net "s| $(quote "$connect_net")\$| no_such_net|"
expect unknown_net "unknown net no_such_net"

copy unknown_cell "s|^move $(quote "$move_pin") |move no_such_cell/A |"
expect unknown_cell "unknown instance no_such_cell"

copy move_onto_existing "s|^move $(quote "$move_pin") .*|move $(quote "$move_pin") $(quote "$connect_net")|"
expect move_onto_existing "move onto $connect_net, which no used spare drives"

append spare_pin_moved "move ${spare%_*}_inv/A $move_net"
expect spare_pin_moved "a pin of a spare cell"

copy connect_without_use "/^use $(quote "$spare")\$/d"
expect connect_without_use "which no use line takes"

if [ $failures -ne 0 ]; then
  echo "ECO PATCH BREAK FAIL: $failures bad copies not refused as expected"
  exit 1
fi
echo "ECO PATCH BREAK PASS"
