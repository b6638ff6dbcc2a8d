# ============================================================================
# gds.py : final GDS from the routed DEF and the kit's cell GDS
# ============================================================================
import os
import sys
import tempfile

import pya

FLOW_HOME = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(FLOW_HOME, "util"))

from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402


def main():
    in_def, out_gds = sys.argv[1:3]
    stage_dir = os.path.dirname(os.path.abspath(in_def))
    platform_dir = os.environ["PLATFORM_DIR"]

    # KLayout counts the LEF paths of a .lyt from the DEF's folder, and a DEF
    # read with them missing loses its vias with only a warning, so the
    # technology is written next to the DEF.
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() \
        + os.environ["MACRO_LEFS"].split()
    tech_file = os.path.join(stage_dir, "klayout.lyt")
    generate_klayout_tech(
        template_lyt=os.path.join(platform_dir, "KLayout", "asap7.lyt"),
        output_lyt=tech_file,
        lef_files=lefs,
        reference_dir=stage_dir,
        map_files=[],
        use_relative_paths=True,
    )

    cell_gds = [os.path.join(platform_dir, "gds", name)
                for name in os.environ["CELL_GDS"].split()]

    # KLayout writes its warnings to the process's standard output, so that
    # is caught in a file while the DEF is read.
    sys.stdout.flush()
    saved_stdout = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        try:
            # The fakeram and fakeregfile views have no layout, so their
            # cells are left empty in the stream.
            errors = merge_gds(
                pya_mod=pya,
                tech_file=tech_file,
                layer_map="",
                in_def=in_def,
                design_name="demod",
                in_files=" ".join(cell_gds),
                seal_file="",
                out_file=out_gds,
                allow_empty=os.environ["GDS_ALLOW_EMPTY"],
            )
        finally:
            sys.stdout.flush()
            os.dup2(saved_stdout, 1)
            os.close(saved_stdout)
        capture.seek(0)
        log = capture.read()
    sys.stdout.write(log)

    # Every reader warning but the unit note fails the stream. A path whose
    # end segment is shorter than half its width is joined into one path,
    # which drops the extension that the database gives its inner point,
    # and a via with unknown layers is left out.
    for line in log.splitlines():
        if line.startswith("Warning:") and "DEF UNITS does not match" not in line:
            print("[ERROR] the GDS differs from the DEF: " + line)
            errors += 1

    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
