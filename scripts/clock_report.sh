#!/usr/bin/env bash
set -u

def="" spef="" out="" sdc="constraints/itasca_seq.func.sdc" limits=""
while [ $# -gt 0 ]; do
    case "$1" in
        --def) def="$2"; shift 2 ;;
        --spef) spef="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --sdc) sdc="$2"; shift 2 ;;
        --limit) limits="$limits ${2%%=*} ${2#*=}"; shift 2 ;;
        *) echo "clock_report: unknown argument $1" >&2; exit 2 ;;
    esac
done
if [ -z "$def" ] || [ -z "$out" ]; then
    echo "clock_report: --def and --out are required" >&2
    exit 2
fi
for file in "$def" "$sdc" ${spef:+"$spef"}; do
    [ -f "$file" ] || { echo "clock_report: FAIL, $file is missing" >&2; exit 1; }
done

tool="${CLOCK_REPORT_TOOL:-openroad}"
work="$(dirname "$out")/clock_report"
mkdir -p "$work"

# corners side by side, two threads each
for corner in slow fast; do
    rm -f "$work/$corner.txt" "$work/${corner}_pairs.txt"
    CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DEF="$def" CLOCK_REPORT_SPEF="$spef" CLOCK_REPORT_SDC="$sdc" \
    CLOCK_REPORT_LIMITS="$limits" CLOCK_REPORT_OUT="$work/$corner.txt" CLOCK_REPORT_PAIRS="$work/${corner}_pairs.txt" \
        "$tool" -exit -no_splash -threads 2 scripts/clock_report.tcl > "$work/$corner.log" 2>&1 &
done
wait

# A corner passes only with its own verdict line; a crash or a cut report is a miss.
verdict=PASS
{
    echo "Clock insertion, trunk, forwarded clocks and the skew of every timed register pair of the routed block, with OCV"
    echo "layout $def"
    echo "limits in ps: clk_w 350, clk_m 420, clk_i 420, skew 80, crossing 80${limits:+; given on the command line:$limits}"
    echo "a skew or crossing limit holds the setup side of each pair at or above minus the limit and its hold side at or below it"
    for corner in slow fast; do
        echo
        if [ -f "$work/$corner.txt" ]; then cat "$work/$corner.txt"; fi
        if ! grep -q "^VERDICT PASS $corner" "$work/$corner.txt" 2>/dev/null; then
            verdict=FAIL
            grep -q "^VERDICT" "$work/$corner.txt" 2>/dev/null || echo "FAIL $corner: no verdict, see $work/$corner.log"
        fi
    done
    echo
    echo "pairs: $work/slow_pairs.txt, $work/fast_pairs.txt"
    echo "CLOCK REPORT $verdict"
} > "$out"
cat "$out" | grep -E "^(insertion|trunk|skew|forwarded|crossing|FAIL|VERDICT|CLOCK)"
[ "$verdict" = PASS ]
