#!/bin/sh
# Fails a layout stage whose laypnr log shows a constraint that matched nothing, an exception that
# does nothing, or an unconstrained endpoint in the check_setup report that the stage prints.
# Arguments: the log, then the endpoints that may stay untimed (a forwarded clock's output port).
log="$1"
shift
status=0
if grep -E "\[WARNING STA-0(349|351|354|361|363|366|471|473)\]" "$log"; then
  echo "$log: a constraint matched nothing or does nothing" >&2
  status=1
fi
untimed=$(awk '/unconstrained endpoint/ {listing = 1; next} listing && /^  / {print $1; next} {listing = 0}' "$log" | sort -u)
for endpoint in $untimed; do
  case " $* " in
    *" $endpoint "*) ;;
    *) echo "$log: unconstrained endpoint $endpoint" >&2; status=1 ;;
  esac
done
if grep -q "unconstrained endpoint" "$log" && ! grep -A1 "unconstrained endpoint" "$log" | grep -q "^  "; then
  echo "$log: unconstrained endpoints without a list" >&2
  status=1
fi
exit $status
