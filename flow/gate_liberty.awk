# The timer turns a clock gate's output arc off where case analysis holds ENA
# or SE high (SE in the shift mode), since the arc carries a condition on
# both, and every register behind the gate then goes untimed. The condition
# is dropped from those arcs alone, as sign-off reads them.
/^[ \t]*cell \(/ { gate = ($0 ~ /cell \(ICG/) }
/^[ \t]*pin \(/ { output = ($0 ~ /pin \(GCLK\)/) }
/^[ \t]*timing \(\) \{/ { inside = gate && output; depth = 0 }
{
  line = $0
  if (inside && line ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/) {
    sub(/when.*/, "", line)
  }
  if (inside) {
    depth += gsub(/\{/, "{", $0) - gsub(/\}/, "}", $0)
    if (depth <= 0) {
      inside = 0
    }
  }
  print line
}
