#!/bin/bash
# Writes and runs the eqcheck job of one level: the last netlist of the flow against the RTL.
# Settings come from the environment (see the equiv rules of the Makefile); the argument is the job folder.
set -euo pipefail

level=$EQUIV_LEVEL
budget=${EQUIV_BUDGET_S:-3000}
threads=${EQUIV_THREADS:-4}
scan=${EQUIV_SCAN:-unstitched}

# eqcheck refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"
libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(realpath "$lib")")
done

# Reference from the RTL, the partition left as a box at the top
# Synthesis keeps every macro and clock gate, read or not, so the reference keeps them too
ref_options=(--top "$level" --all-boxes --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for box in ${EQUIV_BLACKBOX:-}; do
    ref_options+=(--blackbox "$box")
done
for dir in ${EQUIV_INCLUDE:-}; do
    ref_options+=(-I "$dir")
done
if [ "$scan" = stitched ]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}" --threads "$threads" -o "$work/in/ref.v" $EQUIV_RTL \
    > "$work/ref.log" 2>&1
touch "$work/in/ref.v.boxes"

# The proof runs with golden_x free. Under dont_care an x of the reference lets any
# netlist value pass, so a reference that still holds an X source is refused instead.
x_sources=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case)$/' "$work/in/ref.findings")
if [ -n "$x_sources" ]; then
    {
        echo "$level: the RTL reference holds X sources (ref.findings below); remove them in the RTL,"
        echo "since the check runs only with golden_x: free"
        echo "$x_sources" | sed 's/^/  /'
    } | tee "$work/result.txt" >&2
    exit 1
fi

# Netlist copy, without the scan outputs once the chains drive them
cp "$EQUIV_NETLIST" "$work/in/net.v"
if [ "$scan" = stitched ]; then
    perl -0pi -e '
        s{(module\s+'"$level"'\s*\()(.*?)(\);)}{ my ($head, $ports, $tail) = ($1, $2, $3);
            $ports =~ s/,\s*scan_out\b//; $ports =~ s/\bscan_out\s*,\s*//; "$head$ports$tail" }se;
        s{^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)}{$1wire$2}m;
    ' "$work/in/net.v"
fi

# Synthesis stages guide the search; nothing in them is believed
if [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$work/in/stages"
    # The stages name the black boxes without defining them, and a stage that
    # can't be read drops out of the ladder: give each the boxes' ports
    if [ -s "$work/in/ref.v.boxes" ]; then
        for stage in "$work"/in/stages/*.v; do
            cat "$work/in/ref.v.boxes" >> "$stage"
        done
    fi
fi

clocks="['clk']"
if [ "$level" = cve_top ]; then
    clocks="['clk', 'pclk']"
fi
lib_list=$(printf "'%s', " "${libs[@]}")

{
    echo "# $level: $(realpath "$EQUIV_NETLIST") against the RTL"
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    if [ "$level" = cve_top ]; then
        echo "# clk and pclk are asynchronous; glitches and crossings between them are left to the"
        echo "# sign-off's crossing check"
        echo "control_rule: off"
    fi
    echo "# scan_en is held low: in shift the chains replace the function, which the scan"
    echo "# simulation checks instead"
    echo "constants: {scan_en: 0}"
    if [ "$level" = cve_top ]; then
        echo "# Both levels start from reset, as the specification requires of every use;"
        echo "# without it no relation between the two designs' registers was found in 800 s"
        echo "reset: {rst_n: 0, preset_n: 0}"
        echo "reset_cycles: 16"
    fi
    if [ "$scan" = stitched ]; then
        echo "# scan_out is tied low in the RTL and driven by the last flop of each chain once the"
        echo "# chains are stitched, so it is taken off the reference and off this copy of the netlist"
    fi
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run
cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
echo "$level: eqcheck exit $status after $(( $(date +%s) - start )) s" | tee result.txt
tail -5 eqcheck.out
exit $status
