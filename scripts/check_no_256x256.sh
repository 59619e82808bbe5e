#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_no_256x256.sh   Fail on any instance of the withdrawn macro
# ------------------------------------------------------------------

set -u -o pipefail

shape=fakeram7_256x256
found=0
checked=0

if [ "$#" -eq 0 ]; then
  echo "check_no_256x256: ERROR: nothing to check (give RTL folders, .v, .def or .odb files)" >&2
  exit 2
fi

# text views
# Every mention fails, comments included, so that one plain search serves
# RTL, netlists and DEF alike.
check_text() {
  local path=$1
  local hits
  hits=$(grep -n -w "$shape" "$path")
  case $? in
    0)
      echo "check_no_256x256: FAIL: $path names $shape"
      echo "$hits" | head -5 | sed 's/^/  line /'
      found=1
      ;;
    1)
      ;;
    *)
      echo "check_no_256x256: ERROR: cannot read $path" >&2
      exit 2
      ;;
  esac
  checked=$((checked + 1))
}

# databases
# OpenROAD lists the master of every instance. The count of instances
# is printed, so that an empty or unreadable block cannot pass.
check_odb() {
  local path=$1
  local work
  local report
  if ! command -v openroad > /dev/null; then
    echo "check_no_256x256: ERROR: openroad not found, cannot read $path" >&2
    exit 2
  fi
  work=$(mktemp -d)
  cat > "$work/masters.tcl" <<'EOF'
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "NO_BLOCK"
  exit 1
}
set insts [$block getInsts]
puts "INSTANCES [llength $insts]"
foreach inst $insts {
  puts "MASTER [[$inst getMaster] getName] [$inst getName]"
}
EOF
  if ! report=$(CHECK_ODB=$path timeout 600 openroad -no_init -no_splash -threads 1 -exit "$work/masters.tcl" 2>&1); then
    echo "$report" | tail -5 >&2
    echo "check_no_256x256: ERROR: openroad could not list the instances of $path" >&2
    rm -rf "$work"
    exit 2
  fi
  rm -rf "$work"
  local count
  count=$(echo "$report" | sed -n 's/^INSTANCES \([0-9]*\)$/\1/p')
  if [ -z "$count" ] || [ "$count" -eq 0 ]; then
    echo "check_no_256x256: ERROR: no instances read from $path" >&2
    exit 2
  fi
  local hits
  hits=$(echo "$report" | awk -v shape="$shape" '$1 == "MASTER" && $2 == shape {print "  instance " $3}')
  if [ -n "$hits" ]; then
    echo "check_no_256x256: FAIL: $path has instances of $shape"
    echo "$hits" | head -5
    found=1
  fi
  checked=$((checked + 1))
}

for target in "$@"; do
  if [ -d "$target" ]; then
    before=$checked
    while IFS= read -r path; do
      check_text "$path"
    done < <(find "$target" -type f \( -name '*.sv' -o -name '*.svh' -o -name '*.v' -o -name '*.vh' \) | sort)
    if [ "$checked" -eq "$before" ]; then
      echo "check_no_256x256: ERROR: no Verilog files under $target" >&2
      exit 2
    fi
    continue
  fi
  if [ ! -f "$target" ]; then
    echo "check_no_256x256: ERROR: $target not found" >&2
    exit 2
  fi
  case $target in
    *.sv | *.svh | *.v | *.vh | *.def)
      check_text "$target"
      ;;
    *.odb)
      check_odb "$target"
      ;;
    *)
      echo "check_no_256x256: ERROR: unknown kind of file $target" >&2
      exit 2
      ;;
  esac
done

if [ "$found" -ne 0 ]; then
  echo "check_no_256x256: FAIL ($checked files checked)"
  exit 1
fi
echo "check_no_256x256: PASS, no $shape in $checked files"
