import re
import sys

ports = sys.argv[1:]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header, count = re.subn(r",\s*\b%s\b" % re.escape(port), "", header)
    if count != 1:
        sys.exit("port %s not found in the module header" % port)
    text_rest = text[header_end:]
    text_rest, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                               lambda m: "wire%s %s;" % (m.group(1) or "", port), text_rest, count=1)
    if count != 1:
        sys.exit("declaration of output %s not found" % port)
    text = header + text_rest
    header_end = text.index(");")
    header = text[:header_end]
sys.stdout.write(text)
