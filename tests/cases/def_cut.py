import sys

source, damaged = sys.argv[1:3]
text = open(source).read()
cut = text.index("\nCOMPONENTS") + len(text) // 10
open(damaged, "w").write(text[:cut])
print(f"{damaged}: {source} cut off after {cut} characters")
