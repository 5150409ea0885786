#!/usr/bin/env bash
# usage: scripts/scan/cell_models.sh NETLIST OUT.v
# zero-delay models of every kit cell that NETLIST uses, from the typical Liberty
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
out=$2
[ -f "$netlist" ] || { echo "cell models: no netlist $netlist"; exit 1; }
command -v yosys >/dev/null || { echo "cell models: yosys is missing"; exit 1; }
mkdir -p "$(dirname "$out")"

libs=()
for vt in LVT RVT SLVT; do
    for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
        name=asap7sc7p5t_${group%_*}_${vt}_TT_nldm_${group#*_}.lib
        [ -f "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" ] || name=$name.gz
        libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/$name")
    done
done
script=""
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "cell models: no Liberty $lib"; exit 1; }
    script+="read_liberty -overwrite -ignore_miss_func $lib; "
done
TMPDIR=/tmp yosys -q -p "$script write_verilog -noattr $out.liberty" > "$out.log" 2>&1 \
    || { tail -5 "$out.log"; echo "cell models: read_liberty failed"; exit 1; }

# masters used by the netlist and not modelled by the Liberty
grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' "$netlist" | tr -d ' ' | sort -u > "$out.used"
grep -oE '^module [A-Za-z0-9_]+' "$out.liberty" | cut -d' ' -f2 | sort -u > "$out.known"
cp "$out.liberty" "$out"
missing=0
for master in $(comm -23 "$out.used" "$out.known"); do
    case $master in
        ICG*)
            printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ledger_icg_model model (.*);\nendmodule\n' "$master" >> "$out" ;;
        TAPCELL*|FILLER*|DECAP*)
            printf 'module %s ();\nendmodule\n' "$master" >> "$out" ;;
        *)
            echo "cell models: no model for $master"
            missing=1 ;;
    esac
done
[ $missing -eq 0 ] || exit 1
echo "cell models: $(wc -l < "$out.used") masters in $out"
