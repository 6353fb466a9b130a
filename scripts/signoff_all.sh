#!/bin/sh
# Whole sign-off of the design, run by make signoff (SUBMAKE, SIGNOFF, BUILD, SIGNOFF_DIR, FRESH,
# OWN_CHECKS, CH_VIEWS)
set -u

# Single-letter flags form the first word of MAKEFLAGS, without a dash.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
case $flags in
  -*) ;;
  *n*) echo "make signoff does not run under make -n"; exit 1 ;;
esac

summary=$SIGNOFF_DIR/summary.txt
judge="python3 scripts/check_pending.py --summary $summary"
mkdir -p "$SIGNOFF_DIR/own"
changes=$(git diff --quiet HEAD 2>/dev/null || echo " with local changes")
{
  echo "make signoff at commit $(git rev-parse HEAD)$changes"
  echo "started $(date '+%F %T')"
} > "$summary"
status=0

# run a step with its log, and note its time in the summary
step() {
  step_log=$SIGNOFF_DIR/$1.log
  step_name=$1
  shift
  step_start=$(date +%s)
  step_rc=0
  "$@" < /dev/null > "$step_log" 2>&1 || step_rc=$?
  echo "        $step_name: exit $step_rc after $(( $(date +%s) - step_start )) s, log $step_log" >> "$summary"
  return $step_rc
}

# Levels to GDS. A level that does not build leaves nothing to judge, so we stop there.
if [ "$FRESH" = 1 ]; then
  rm -rf "${BUILD:?}/mtc_channel" "${BUILD:?}/mtc_top"
fi
if ! step build_channel $SUBMAKE views-channel gds-channel BUILD="$BUILD"; then
  echo "FAIL  build of mtc_channel" >> "$summary"
  echo "SIGNOFF SUMMARY FAIL: the partition did not build" | tee -a "$summary"
  exit 1
fi
if ! step build_top $SUBMAKE final-top layout-top BUILD="$BUILD"; then
  echo "FAIL  build of mtc_top" >> "$summary"
  echo "SIGNOFF SUMMARY FAIL: the top did not build" | tee -a "$summary"
  exit 1
fi
echo "pass  build of both levels to GDS" >> "$summary"

# Whole recorded runs, the partition first, each with the machine to itself. The exit status
# is left to the judgment of the verdict line and report.
step signoff_mtc_channel $SIGNOFF run signoff/mtc_channel.toml -D build="$BUILD" --record \
  --out "$SIGNOFF_DIR/mtc_channel"
$judge signoff --log "$SIGNOFF_DIR/signoff_mtc_channel.log" \
  --report "$SIGNOFF_DIR/mtc_channel/report.json" || status=1
step signoff_mtc_top $SIGNOFF run signoff/mtc_top.toml -D build="$BUILD" -D views="$CH_VIEWS" \
  --record --out "$SIGNOFF_DIR/mtc_top"
$judge signoff --log "$SIGNOFF_DIR/signoff_mtc_top.log" \
  --report "$SIGNOFF_DIR/mtc_top/report.json" || status=1

# Own checks. The hold-buffer report gives two verdicts, hold buffers and the SLVT share.
for entry in $OWN_CHECKS; do
  name=${entry%%=*}
  target=${entry#*=}
  case $name in
    hold_buffers_*)
      level=${name#hold_buffers_}
      report=$BUILD/reports/hold_buffers_$level.txt
      rm -f "$report"
      step "own/$name" $SUBMAKE "$target" BUILD="$BUILD"
      $judge own "$name" --report "$report" --report-line "hold buffer share of cell area" || status=1
      $judge own "slvt_$level" --report "$report" --report-line "SLVT share of instances" || status=1
      ;;
    *)
      rc=0
      step "own/$name" $SUBMAKE "$target" BUILD="$BUILD" || rc=$?
      $judge own "$name" --exit-code $rc || status=1
      ;;
  esac
done

echo "finished $(date '+%F %T')" >> "$summary"
if [ $status -eq 0 ] && ! grep -q -e '^open' -e 'SIGNOFF OPEN' "$summary"; then
  echo "SIGNOFF SUMMARY PASS: every level and every own check passed" | tee -a "$summary"
elif [ $status -eq 0 ]; then
  echo "SIGNOFF SUMMARY OPEN: every miss is listed in signoff/pending" | tee -a "$summary"
else
  echo "SIGNOFF SUMMARY FAIL: $(grep -c '^FAIL' "$summary") steps with a miss that signoff/pending does not list" \
    | tee -a "$summary"
fi
exit $status
