#!/usr/bin/env python3
# Renamed copy of the reference RTL

# The design under test and the reference declare the same module names, so the
# reference's modules and their instances get a prefix. Packages are compiled once
# for both, so each must be the same file in both copies. Modules that the
# reference only instantiates (library cells, macro models) keep their names.

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9][0-9_]*(?:\.[0-9_]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ])
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>::|.)
""", re.VERBOSE | re.DOTALL)

SKIPPED = ("space", "line_comment", "block_comment")


def say(text):
    print(f"port_compare: {text}", flush=True)


def stop(text):
    say(f"ERROR {text}")
    sys.exit(2)


class Source:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if match is None:
                stop(f"{path}: cannot read the text at offset {position}")
            self.tokens.append((match.lastgroup, match.group()))
            position = match.end()

        # Index the tokens that carry meaning
        self.code = [i for i, (kind, _) in enumerate(self.tokens) if kind not in SKIPPED]

    def line_of(self, index):
        return "".join(value for _, value in self.tokens[:index]).count("\n") + 1

    def declared(self, keyword):
        names = []
        for position, index in enumerate(self.code[:-1]):
            if self.tokens[index] == ("name", keyword):
                kind, value = self.tokens[self.code[position + 1]]
                if kind != "name":
                    stop(f"{self.path}:{self.line_of(index)}: {keyword} without a name")
                names.append(value)
        return names

    # Return the port list of a module as one normalized string
    def header(self, module):
        for position, index in enumerate(self.code[:-1]):
            if self.tokens[index] == ("name", "module") and self.tokens[self.code[position + 1]] == ("name", module):
                words = []
                for inner in self.code[position:]:
                    words.append(self.tokens[inner][1])
                    if self.tokens[inner][1] == ";":
                        return " ".join(words)
        return None


def neighbour(source, position, step):
    target = position + step
    if 0 <= target < len(source.code):
        return source.tokens[source.code[target]]
    return (None, None)


# Prefix each declaration, end label and instance of the given modules
def rename(source, modules, prefix):
    tokens = list(source.tokens)
    instances = 0
    for position, index in enumerate(source.code):
        kind, value = tokens[index]
        if kind != "name" or value not in modules:
            continue
        before = neighbour(source, position, -1)
        before_label = neighbour(source, position, -2)
        after = neighbour(source, position, 1)
        after_next = neighbour(source, position, 2)
        if before == ("name", "module"):
            pass
        elif before == ("other", ":") and before_label == ("name", "endmodule"):
            pass
        elif after == ("other", "#") or (after[0] == "name" and after_next[1] in ("(", "[")):
            instances += 1
        else:
            stop(f"{source.path}:{source.line_of(index)}: {value} is used in a way that the renaming does not know")
        tokens[index] = (kind, prefix + value)
    return "".join(value for _, value in tokens), instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs="+", required=True, help="reference RTL files")
    parser.add_argument("--design", nargs="+", required=True, help="RTL files of the design under test")
    parser.add_argument("--output", required=True, help="folder for the renamed copies")
    parser.add_argument("--list", required=True, help="file list to write, one renamed file a line")
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--top", default="isq")
    arguments = parser.parse_args()

    # Drop the last run's list, so that a failed run leaves none behind
    if os.path.exists(arguments.list):
        os.remove(arguments.list)

    # Read both copies
    for path in arguments.reference + arguments.design:
        if not os.path.isfile(path):
            stop(f"{path} not found")
    reference = [Source(path) for path in arguments.reference]
    design = [Source(path) for path in arguments.design]

    # Check that every package is the same file in both copies
    design_packages = {}
    for source in design:
        for name in source.declared("package"):
            design_packages[name] = source
    module_files = []
    for source in reference:
        packages = source.declared("package")
        modules = source.declared("module")
        for keyword in ("interface", "program", "primitive", "config", "checker"):
            if source.declared(keyword):
                stop(f"{source.path} declares an {keyword}, which the renaming does not handle")
        if packages and modules:
            stop(f"{source.path} declares both a package and modules")
        if not packages and not modules:
            stop(f"{source.path} declares neither a package nor a module")
        for name in packages:
            if name not in design_packages:
                stop(f"package {name} of {source.path} is not in the design's files")
            if design_packages[name].text != source.text:
                stop(f"package {name} differs between {source.path} and {design_packages[name].path}")
            say(f"package {name} is the same file in both copies")
        if modules:
            module_files.append(source)

    # Check the names against the design's own
    modules = set()
    for source in module_files:
        for name in source.declared("module"):
            if name in modules:
                stop(f"module {name} is declared twice in the reference")
            modules.add(name)
    design_modules = set()
    for source in design:
        design_modules.update(source.declared("module"))
    for name in sorted(modules):
        if arguments.prefix + name in design_modules:
            stop(f"the design already declares {arguments.prefix + name}")
    if arguments.top not in modules:
        stop(f"the reference declares no module {arguments.top}")

    # Check that both tops have the same ports
    reference_header = next(s.header(arguments.top) for s in module_files if arguments.top in s.declared("module"))
    design_headers = [s.header(arguments.top) for s in design if arguments.top in s.declared("module")]
    if len(design_headers) != 1:
        stop(f"the design declares module {arguments.top} {len(design_headers)} times")
    if design_headers[0] != reference_header:
        stop(f"the ports of {arguments.top} differ between the two copies")
    say(f"ports of {arguments.top} are the same in both copies")

    # Write the renamed copies and their list
    os.makedirs(arguments.output, exist_ok=True)
    written = []
    total_instances = 0
    for source in module_files:
        text, instances = rename(source, modules, arguments.prefix)
        path = os.path.join(arguments.output, arguments.prefix + os.path.basename(source.path))
        if path in written:
            stop(f"two reference files would be written to {path}")
        with open(path, "w") as handle:
            handle.write(text)
        written.append(path)
        total_instances += instances
        say(f"wrote {path} with {instances} instances renamed")
    with open(arguments.list, "w") as handle:
        handle.write("".join(path + "\n" for path in written))
    say(f"renamed {len(modules)} modules and {total_instances} instances into {arguments.output}")


if __name__ == "__main__":
    # Report a crash as an error, never as a result
    try:
        main()
    except SystemExit:
        raise
    except Exception as problem:
        stop(f"{type(problem).__name__}: {problem}")
