#!/bin/bash
# Test of check_antenna_gds.sh on three small layouts (antenna_cases.py): a gate with a small pad passes, the
# same gate with a long Metal1 wire fails, and that wire with a diode on Metal1 passes.
# Usage: scripts/antenna/test_check_antenna_gds.sh OUTDIR
set -uo pipefail
out=${1:?usage: test_check_antenna_gds.sh OUTDIR}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-/opt/eda/bin/python}
"$python" -c "import klayout.db" 2> /dev/null || { echo "test_check_antenna_gds: FAIL no Python with klayout ($python)"; exit 1; }
rm -rf "$out"
"$python" "$here/antenna_cases.py" "$out" || { echo "test_check_antenna_gds: FAIL cases not written"; exit 1; }
failures=0
for case in good:0 bad:1 diode:0; do
    name=${case%%:*}
    expected=${case##*:}
    "$here/check_antenna_gds.sh" "$out/$name.gds" "$out/$name" antenna_case 2 > "$out/$name.txt" 2>&1
    status=$?
    result=$(grep -a "^check_antenna_gds: \(PASS\|FAIL\)" "$out/$name.txt" | tail -1)
    if [ $status -eq "$expected" ] && { [ "$expected" -eq 1 ] && [[ $result == *FAIL*gates* ]] || [[ $result == *PASS ]]; }; then
        echo "test_check_antenna_gds: ok   $name.gds: $result"
    else
        echo "test_check_antenna_gds: FAIL $name.gds: status $status, expected $expected: $result"
        failures=$((failures + 1))
    fi
done
if [ $failures -ne 0 ]; then
    echo "test_check_antenna_gds: FAIL"
    exit 1
fi
echo "test_check_antenna_gds: PASS"
