#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
chain_list=${2:-build/flow/scan_chains.txt}
out=${SCAN_SIM_DIR:-build/scan_sim}
mkdir -p "$out"

fail() {
    echo "$1"
    echo "SCAN_SHIFT FAIL"
    exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist not found"
[ -s "$chain_list" ] || fail "chain list $chain_list not found"

# NETLIST PARSER
# Reads the flat netlist that OpenROAD writes: one statement per instance, one
# pin per line. split_instance sets cell, instance, pin_count, pin[] and net[].
# Bus connections in braces are kept as one unparsed string, which only the
# memory macros use.
parser='
function clean(name) {
    sub(/^\\/, "", name)
    sub(/ +$/, "", name)
    return name
}

function split_instance(text,    rest, position) {
    sub(/^ +/, "", text)
    cell = text
    sub(/[ \n].*/, "", cell)
    rest = substr(text, length(cell) + 2)
    if (rest ~ /^\\/) {
        instance = substr(rest, 1, index(rest, " ") - 1)
    } else {
        instance = rest
        sub(/[ (].*/, "", instance)
    }
    rest = substr(rest, length(instance) + 1)
    instance = clean(instance)
    pin_count = 0
    while (match(rest, /\.[A-Za-z0-9_]+\(/)) {
        pin_count++
        pin[pin_count] = substr(rest, RSTART + 1, RLENGTH - 2)
        rest = substr(rest, RSTART + RLENGTH)
        position = (rest ~ /^\\/) ? index(rest, " ") : index(rest, ")")
        net[pin_count] = clean(substr(rest, 1, position - 1))
        rest = substr(rest, position)
    }
}

function instance_start(line) {
    return line ~ /^ [A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) +\(/
}
'

# CHAIN TRACE
# Every chain is traced in the netlist from scan_in[i] through each SI and QN,
# passing buffers and inverters only, to scan_out[i]. The traced flops must be
# the chain list's flops in its order. The polarity from scan_in to scan_out
# comes from the trace (one inversion per flop, because the flops drive QN, and
# one per inverter), and the simulation then holds each chain to it.
trace="$out/chains.txt"
rm -f "$trace"
trace_status=0
awk -v chains_out="$trace" "$parser"'
function add_load(net_name, load) {
    loads[net_name] = (net_name in loads) ? loads[net_name] " " load : load
}

# Buffer and inverter tree below one net: the scan inputs and scan outputs
# that it reaches. Sets found, target and inverted (for the last one found).
function reach(start,    queue, parity, head, tail, name, count, items, item, kind, driven, seen) {
    found = 0
    head = 1
    tail = 1
    queue[1] = start
    parity[1] = 0
    seen[start] = 1
    while (head <= tail) {
        name = queue[head]
        if (name ~ /^scan_out\[[0-9]+\]$/) {
            found++
            target = name
            inverted = parity[head]
        }
        count = (name in loads) ? split(loads[name], items, " ") : 0
        for (item = 1; item <= count; item++) {
            kind = substr(items[item], 1, 1)
            driven = substr(items[item], 3)
            if (kind == "S") {
                found++
                target = "flop " driven
                inverted = parity[head]
            } else if ((driven in output_of) && !(output_of[driven] in seen)) {
                seen[output_of[driven]] = 1
                tail++
                queue[tail] = output_of[driven]
                parity[tail] = (parity[head] + (kind == "I")) % 2
            }
        }
        head++
    }
}

# CHAIN LIST
FILENAME == ARGV[1] {
    if ($1 == "chain") {
        chain = $2
        if (chain in expected) {
            print "chain list names chain " chain " twice"
            errors++
        }
        expected[chain] = $6
        domain[chain] = $4
        members[chain] = 0
        chain_count++
    } else if (NF == 1 && chain != "") {
        name = $1
        gsub(/\\/, "", name)
        members[chain]++
        member[chain, members[chain]] = name
    } else if (NF > 0) {
        print "chain list: cannot read line " FNR ": " $0
        errors++
    }
    next
}

# NETLIST
/^module / {
    header = ($0 !~ /\); *$/)
    next
}
header {
    header = ($0 !~ /\); *$/)
    next
}
/^endmodule/ || /^ *$/ || /^ +(wire|input|output|inout) .*; *$/ {
    next
}
/^ *assign / {
    line = $0
    sub(/^ *assign +/, "", line)
    sub(/ *; *$/, "", line)
    split(line, sides, / = /)
    assign_count++
    name = "assign " assign_count
    add_load(clean(sides[2]), "B:" name)
    output_of[name] = clean(sides[1])
    next
}
instance_start($0) {
    statement = $0
    while (statement !~ /\) *; *$/ && (getline line) > 0) {
        statement = statement " " line
    }
    split_instance(statement)
    for (index_pin = 1; index_pin <= pin_count; index_pin++) {
        if (cell ~ /^SDF/) {
            if (pin[index_pin] == "SI") add_load(net[index_pin], "S:" instance)
            if (pin[index_pin] == "QN") output_of[instance] = net[index_pin]
        } else if (cell ~ /^(BUF|HB|INV|CKINVDC)/) {
            if (pin[index_pin] == "A") add_load(net[index_pin], (cell ~ /^(INV|CKINVDC)/ ? "I:" : "B:") instance)
            if (pin[index_pin] == "Y") output_of[instance] = net[index_pin]
        }
    }
    next
}
{
    print "netlist: cannot read line " FNR ": " $0
    errors++
}

END {
    if (chain_count != 16) {
        print "chain list holds " chain_count + 0 " chains, expected 16"
        errors++
    }
    for (chain = 0; chain < 16; chain++) {
        length_traced = 0
        polarity = 0
        status = "traced"
        name = "scan_in[" chain "]"
        while (status == "traced") {
            reach(name)
            if (found != 1) {
                status = sprintf("broken after %d flops, net %s reaches %d scan inputs or outputs", length_traced, name, found)
            } else if (target ~ /^scan_out/) {
                if (target != "scan_out[" chain "]") {
                    status = "ends on " target
                }
                polarity = (polarity + inverted) % 2
                break
            } else {
                flop = substr(target, 6)
                if (flop in used) {
                    status = "reaches " flop " a second time"
                } else if (!(flop in output_of)) {
                    status = "flop " flop " has no QN net"
                } else {
                    used[flop] = 1
                    length_traced++
                    polarity = (polarity + inverted + 1) % 2
                    traced[length_traced] = flop
                    name = output_of[flop]
                }
            }
        }
        if (status == "traced" && length_traced != expected[chain]) {
            status = sprintf("%d flops where the chain list has %d", length_traced, expected[chain])
        }
        if (status == "traced") {
            for (position = 1; position <= length_traced; position++) {
                if (traced[position] != member[chain, position]) {
                    status = sprintf("flop %d is %s where the chain list has %s", position, traced[position], member[chain, position])
                    break
                }
            }
        }
        ok = (status == "traced")
        if (!ok) {
            errors++
        }
        printf "trace chain %d domain %s: %s, %d flops, polarity %d\n", chain, domain[chain], ok ? "matches the chain list" : status, length_traced, polarity
        printf "%d %d %d %d %d\n", chain, expected[chain] + 0, length_traced, polarity, ok > chains_out
    }
    close(chains_out)
    exit (errors > 0)
}
' "$chain_list" "$netlist" | tee "$out/trace.log" || trace_status=$?
[ -f "$trace" ] && [ "$(wc -l < "$trace")" -eq 16 ] || fail "chain trace did not finish"

# KIT CELL MODELS
# The kit ships functional models under its RVT names only, so they are renamed
# for every threshold flavor in the netlist. Flop and latch outputs get 50 ps of
# delay: the clock tree is zero-delay, and without it a flop late in delta
# cycles would take its neighbour's new value.
cells="$out/cells.v"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
flavors=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavors" ] || fail "no kit cells in $netlist"
for flavor in $flavors; do
    cat "$kit"/asap7sc7p5t_*_RVT_TT_*.v \
        | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
              -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #(0.05) (\1, \2);/'
done > "$cells"

# SHIFT CONE
# The simulated copy keeps every cell that drives, through any logic, a clock,
# scan enable or scan input pin of a scan flop, or a scan output. Logic that
# feeds only the D pins of scan flops is left out. A flop ignores D while SE is
# 1, even when D is unknown, so the copy shifts exactly as the whole netlist
# does, in a fraction of the time. SCAN_SIM_FULL=1 simulates every cell.
# The clock tree script also names some buffers after the nets they drive,
# which Verilog does not allow in one module, so those instances are renamed
# in the copy.
copy="$out/netlist.v"
awk -v full="${SCAN_SIM_FULL:-0}" "$parser"'
FILENAME != ARGV[3] && /^[ \t]*module[ \t]/ {
    model = $2
    sub(/\(.*/, "", model)
    next
}
FILENAME != ARGV[3] && /^[ \t]*output[ \t]/ {
    line = $0
    gsub(/output|logic|wire|reg|\[[^]]*\]|[,;()]/, " ", line)
    count = split(line, names, " ")
    for (item = 1; item <= count; item++) {
        is_output[model, names[item]] = 1
    }
    next
}
FILENAME != ARGV[3] {
    next
}

# Netlist statements in their order
{
    statements++
    text[statements] = $0
}
/^ *(wire|input|output|inout) / {
    name = ($2 ~ /^\[/) ? $3 : $2
    sub(/;$/, "", name)
    declared[name] = 1
    next
}
/^ *assign / {
    line = $0
    sub(/^ *assign +/, "", line)
    sub(/ *; *$/, "", line)
    split(line, sides, / = /)
    driver_of[clean(sides[1])] = statements
    inputs[statements] = clean(sides[2])
    next
}
instance_start($0) {
    while (text[statements] !~ /\) *; *$/ && (getline line) > 0) {
        text[statements] = text[statements] "\n" line
    }
    split_instance(text[statements])
    instances++
    cell_of[statements] = cell
    name_of[statements] = instance
    inputs[statements] = ""
    for (item = 1; item <= pin_count; item++) {
        if ((cell, pin[item]) in is_output) {
            driver_of[net[item]] = statements
        } else if (!(cell ~ /^SDF/ && pin[item] == "D")) {
            inputs[statements] = inputs[statements] " " net[item]
        }
        if (cell ~ /^SDF/ && pin[item] ~ /^(CLK|SE|SI)$/) {
            pending[++pending_count] = net[item]
        }
    }
    next
}
END {
    for (chain = 0; chain < 16; chain++) {
        pending[++pending_count] = "scan_out[" chain "]"
    }
    while (pending_count > 0) {
        name = pending[pending_count--]
        if (name in needed) {
            continue
        }
        needed[name] = 1
        if (!(name in driver_of) || (driver_of[name] in keep)) {
            continue
        }
        keep[driver_of[name]] = 1
        count = split(inputs[driver_of[name]], names, " ")
        for (item = 1; item <= count; item++) {
            pending[++pending_count] = names[item]
        }
    }
    for (statement = 1; statement <= statements; statement++) {
        if (!(statement in cell_of)) {
            print text[statement]
        } else if (full || (statement in keep)) {
            kept++
            line = text[statement]
            if ((name_of[statement] in declared) && name_of[statement] !~ /[^A-Za-z0-9_]/) {
                sub(" " name_of[statement] " \\(", " " name_of[statement] "_instance (", line)
                renamed++
            }
            print line
        }
    }
    printf "simulated netlist: %d of %d cells, %d renamed\n", kept, instances, renamed > "/dev/stderr"
}
' "$cells" tb/fakeram7_256x34_model.sv "$netlist" > "$copy" 2> "$out/netlist.log" || fail "$(cat "$out/netlist.log")"
cat "$out/netlist.log"

# Physical cells without pins (tap and fill) get empty modules.
{ grep -o '^ *[A-Za-z0-9_]\+ .* ();$' "$copy" || true; } | awk '{print $1}' | sort -u | while read -r cell; do
    grep -q "^module $cell\b" "$cells" || printf 'module %s;\nendmodule\n' "$cell"
done >> "$cells"

# COMPILE
start=$(date +%s)
if ! iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb \
        tests/scan_shift_tb.sv tb/fakeram7_256x34_model.sv "$cells" "$copy" > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | tail -20
    fail "compile failed (log in $out/compile.log)"
fi
echo "compile: $(( $(date +%s) - start )) s"

# SIMULATE
start=$(date +%s)
status=0
timeout "${SCAN_SIM_TIMEOUT:-600}" vvp -n "$out/sim.vvp" +chains="$trace" > "$out/sim.log" 2>&1 || status=$?
{ grep -E '^(chain|mismatch|error)' "$out/sim.log" || true; } | head -80
echo "simulation: $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)$' "$out/sim.log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "simulation ended without a verdict"
[ "$trace_status" -eq 0 ] || fail "chain trace failed"
echo "$verdict"
[ "$verdict" = "SCAN_SHIFT PASS" ]
