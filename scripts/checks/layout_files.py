# LEF and DEF reading for the layout checks

import os

import odb


def read_layout(check, lef_paths, def_path):
    """Read the LEFs, technology first, and a DEF; return the database and the DEF's block."""
    database = odb.dbDatabase.create()
    for path in lef_paths + [def_path]:
        if not os.path.isfile(path):
            check.error(f"{path} not found")
    for path in lef_paths:
        check.say(f"reading LEF {path}")
        # A technology LEF returns no library, and a LEF that the parser rejects aborts the run.
        if odb.read_lef(database, path) is None and database.getTech() is None:
            check.error(f"cannot read {path}")
    check.say(f"reading DEF {def_path}")
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None:
        check.error(f"cannot read {def_path}")
    return database, chip.getBlock()
