#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Port arc check on its good and bad test Liberty files
# ----------------------------------------------------------------------------
# usage: tests/cases/port_arcs/run.sh LOG_DIR

set -u
cases=$(dirname "$0")
check="python3 $cases/../../../scripts/port_arcs.py"
logs=$1
mkdir -p "$logs"
failed=0

# expect LIBERTY DOCUMENT STATUS PATTERN
expect() {
    log="$logs/$1-$2.log"
    $check "$cases/$1.lib" "$cases/$2.rst" > "$log" 2>&1
    status=$?
    cat "$log"
    if [ "$status" -ne "$3" ]; then
        echo "FAIL: $1 on $2 exits $status, $3 expected"
        failed=1
    elif ! grep -q -E "$4" "$log"; then
        echo "FAIL: $1 on $2 does not report: $4"
        failed=1
    fi
}

expect good          interface         0 '^PASS: 8 ports agree'
expect wrong_clock   interface         1 '^DISAGREE: in_valid: related to clk_b, the document gives clk_a'
expect unparsed_line interface         2 "^FAIL: unreadable input: .*unparsed_line.lib:105: unexpected 'setup_rising'"

# Inputs without a hold check
expect no_hold       interface_no_hold 0 '^PASS: 8 ports agree'
expect no_hold       interface         1 '^DISAGREE: test_en: arcs setup_rising on clk_a, the document implies setup_rising hold_rising'
expect good          interface_no_hold 1 '^DISAGREE: test_en: arcs setup_rising hold_rising on clk_a, the document implies setup_rising$'
expect good          interface_no_hold 1 '^DISAGREE: rst_n: no arc on clk_a, the document implies setup_rising$'
expect good          output_no_hold    2 '^FAIL: unreadable input: .*out_data has no hold check, but is not an input on a clock'

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "PASS: port_arcs.py passes its two good cases and fails its five bad ones"
