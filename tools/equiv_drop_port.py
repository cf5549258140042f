import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# the port list of the first module
header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit(f'{source}: no module header')
names = [name.strip() for name in header.group(1).split(',')]
if port not in names:
    sys.exit(f'{source}: no port {port}')
names.remove(port)
start, end = header.span(1)
text = text[:start] + ',\n    '.join(names) + text[end:]

# the output becomes a wire that its driver still loads
text, count = re.subn(rf'^(\s*)output(\s*(\[[^\]]*\])?\s*){re.escape(port)}\s*;', rf'\1wire\2{port};', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'{source}: no output declaration of {port}')

open(target, 'w').write(text)
