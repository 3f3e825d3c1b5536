#!/usr/bin/env bash
set -euo pipefail

: "${EQ_NETLIST:?}" "${EQ_SYNTH:?}" "${EQ_DIR:?}" "${KIT:?}" "${PDK_ROOT:?}"
threads=${THREADS:-8}
wall=${EQ_WALL:-3600}
python=${PYTHON:-python3}
here=$(cd "$(dirname "$0")" && pwd)
slow_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

test -s rtl/files.f || { echo "eqcheck: rtl/files.f is missing"; exit 1; }
rtl=$(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)
parameters=()
if [ -n "${LANES:-}" ]; then
    parameters=(-G "LANES=$LANES")
fi

# eqcheck refuses paths through links and inputs in its working folder, so each job runs
# in the real folder behind build/ with its inputs copied one folder below.
run=$(realpath -m "$EQ_DIR")
rm -rf "$run"
libs=()
for lib in "$slow_lib" "$KIT"/*.lib; do
    libs+=("in/$(basename "$lib")")
done
liberty=$(printf "'%s', " "${libs[@]}")
liberty=${liberty%, }
for job in rtl netlist; do
    mkdir -p "$run/$job/in"
    cp "$slow_lib" "$KIT"/*.lib "$run/$job/in/"
done

prove() {
    local folder=$1
    local status=0
    echo "eqcheck: $2"
    (cd "$folder" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    grep -v "search is at work" "$folder/eqcheck.out" | tail -n 12
    if [ "$status" -ne 0 ]; then
        echo "eqcheck: exit $status in $folder, not proved"
        exit 1
    fi
}

# RTL AGAINST THE SYNTHESIZED NETLIST
gatesyn ref --top rxeq "${parameters[@]}" $(printf -- "--lib $run/rtl/%s " "${libs[@]}") \
    --remove-port scan_out --findings "$run/rtl/in/ref.findings" -o "$run/rtl/in/ref.v" $rtl \
    > "$run/rtl/ref.log" 2>&1 || { tail -n 20 "$run/rtl/ref.log"; exit 1; }
"$python" "$here/drop_ports.py" rxeq "$EQ_SYNTH" scan_out > "$run/rtl/in/net.v"

golden_x=free
open=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$run/rtl/in/ref.findings" || true)
if [ -n "$open" ]; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, so an x of the reference may take any value:"
    echo "$open" | sed 's/^/  /'
fi
hints=""
if [ -d "$(dirname "$EQ_SYNTH")/stages" ]; then
    cp -r "$(dirname "$EQ_SYNTH")/stages" "$run/rtl/in/stages"
    hints="'in/stages'"
fi
sed -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$hints|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$here/rxeq.job" > "$run/rtl/job.yaml"
prove "$run/rtl" "$EQ_SYNTH against the RTL"

# SYNTHESIZED NETLIST AGAINST THE GIVEN ONE
# A placed netlist is proved register by register against its synthesized netlist. Proved
# straight against the RTL, the free register search reported a difference that this chain rules out.
if cmp -s "$EQ_NETLIST" "$EQ_SYNTH"; then
    exit 0
fi
"$python" "$here/drop_ports.py" rxeq "$EQ_SYNTH" scan_out > "$run/netlist/in/golden.v"
"$python" "$here/drop_ports.py" rxeq "$EQ_NETLIST" scan_out > "$run/netlist/in/net.v"
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$here/netlist.job" > "$run/netlist/job.yaml"
prove "$run/netlist" "$EQ_NETLIST against $EQ_SYNTH"
