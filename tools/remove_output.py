#!/usr/bin/env python3
"""Remove one output port from the top module of a flat netlist.

Used for the equivalence check of a scan-stitched netlist, whose scan outputs
the RTL reference does not have.
"""
import re
import sys

source, target, module, port = sys.argv[1:5]
text = open(source).read()
head = re.search(r'module\s+%s\s*\((.*?)\);' % re.escape(module), text, re.S)
if not head:
    sys.exit('no module %s in %s' % (module, source))
ports = [name.strip() for name in head.group(1).split(',')]
if port not in ports:
    sys.exit('no port %s on module %s' % (port, module))
ports.remove(port)
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
# the port's net stays as a wire, since cells may drive it directly
text, declarations = re.subn(r'(\n\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)' % re.escape(port), r'\1wire\2', text)
text, assignments = re.subn(r'\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;' % re.escape(port), '', text)
if declarations != 1:
    sys.exit('expected one declaration of %s, found %d' % (port, declarations))
open(target, 'w').write(text)
print('removed %s from %s: %d assignments' % (port, module, assignments))
