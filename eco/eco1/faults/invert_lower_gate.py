import re
import sys

# Deliberate test bug: the gate on the compare result reads the flag's true
# output in place of its inverted one.
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(eco1_lower_or_0\s*\(.*?\.B\()\\core/cost/eligible_q_n ", r"\1\\core/cost/eco1_eligible_q ", text, flags=re.S)
if count != 1:
    sys.exit(f"cannot find the compare gate in {path}")
open(path, "w").write(text)
