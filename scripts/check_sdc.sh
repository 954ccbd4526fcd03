#!/usr/bin/env bash
# Written constraints read alone in the timer
# usage: check_sdc.sh SDC NETLIST SPEF LOG LIBERTY..., with SPEF empty to read without wires
set -u
sdc=$1 netlist=$2 spef=$3 log=$4
shift 4
STA=${STA:-sta}

echo "check_sdc: $sdc"
if [ ! -s "$sdc" ]; then
    echo "check_sdc: FAIL $sdc is missing or empty"
    exit 1
fi

# Refuse any line that reads another file
if grep -nE '^[[:space:]]*(source|read_sdc|package[[:space:]]+require)\b' "$sdc"; then
    echo "check_sdc: FAIL $sdc reads other files"
    exit 1
fi
echo "check_sdc: PASS no source line"

# Read libraries, netlist and wires, then the constraints, and report the worst slacks
mkdir -p "$(dirname "$log")"
script=$log.tcl
{
    for lib in "$@"; do echo "read_liberty {$lib}"; done
    echo "read_verilog {$netlist}"
    echo "link_design [lindex [split [file tail {$netlist}] .] 0]"
    if [ -n "$spef" ]; then echo "read_spef {$spef}"; fi
    echo 'puts "check_sdc: reading constraints"'
    echo "if {[catch {read_sdc {$sdc}} message]} { puts \"check_sdc: read_sdc stopped: \$message\"; exit 1 }"
    echo 'puts "check_sdc: constraints read"'
    echo 'puts "check_sdc: [llength [all_clocks]] clocks"'
    if [ -n "$spef" ]; then
        echo 'report_worst_slack -max -digits 1'
        echo 'report_worst_slack -min -digits 1'
    fi
} > "$script"
$STA -no_init -no_splash -exit -threads 4 "$script" > "$log" 2>&1
status=$?
grep -E '^(check_sdc:|worst slack)' "$log"
if [ $status -ne 0 ] || ! grep -q '^check_sdc: constraints read' "$log"; then
    tail -n 5 "$log"
    echo "check_sdc: FAIL the timer did not read $sdc (exit $status)"
    exit 1
fi

# Any message while reading the constraints fails the check
messages=$(sed -n '/^check_sdc: reading constraints/,/^check_sdc: constraints read/p' "$log" | grep -iE 'warning|error')
if [ -n "$messages" ]; then
    echo "$messages" | head -n 10
    echo "check_sdc: FAIL the timer warned while reading $sdc"
    exit 1
fi
echo "check_sdc: PASS read alone in the timer"
