#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# Scan outputs are taken off both sides, because the RTL ties them low and
# the netlist drives them from the chains.
ref_args=(--top "$EQ_TOP" -o "$work/in/reference.v" --findings "$work/in/findings.txt")
for lib in $EQ_LIBS; do ref_args+=(--lib "$lib"); done
for box in ${EQ_BLACKBOXES:-}; do ref_args+=(--blackbox "$box"); done
for port in ${EQ_REMOVE_PORTS:-}; do ref_args+=(--remove-port "$port"); done
for parameter in ${EQ_PARAMETERS:-}; do ref_args+=(-G "$parameter"); done
gatesyn ref "${ref_args[@]}" -f "$EQ_FILELIST"

# NETLIST
python3 "$here/remove_ports.py" "$EQ_NETLIST" "$work/in/netlist.v" ${EQ_REMOVE_PORTS:-}
cp -r "$(realpath "$EQ_STAGES")" "$work/in/stages"

# JOB
libs=""
for lib in $EQ_LIBS; do
  cp "$(realpath "$lib")" "$work/in/"
  libs="$libs${libs:+, }'in/$(basename "$lib")'"
done
clocks=""
for clock in $EQ_CLOCKS; do clocks="$clocks${clocks:+, }'$clock'"; done
constants=""
for constant in ${EQ_CONSTANTS:-}; do constants="$constants${constants:+, }${constant%%=*}: ${constant#*=}"; done
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@CONSTANTS@|$constants|" -e "s|@BUDGET@|${EQ_BUDGET:-1800}|" \
  -e "s|@THREADS@|${EQ_THREADS:-8}|" "$here/job.yaml.in" > "$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
cd "$work"
eqcheck --config job.yaml
