# ==============================================================================
# gds.tcl     Final DEF streamed to GDS with the kit's cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The register files ship no layout, so their cells stay empty in the GDS.
set allow_empty     {fake.*}
set via_layers      {V1 21 V2 25 V3 35 V4 45 V5 55 V6 65 V7 75 V8 85}
set def_file        $build/final.def
set gds_file        $build/final.gds
set work            $build/gds
set klayout         [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
set python          $::env(PYTHON_EXE)

file mkdir $work
file delete $gds_file
foreach file [list $def_file $platform/KLayout/asap7.lyt $::env(FLOW_HOME)/util/def2stream.py] {
    if {![file isfile $file]} { error "$file missing" }
}

# ------------------------------------------------------------------------------
# Run-time tech file
# ------------------------------------------------------------------------------
# KLayout reads the LEF paths of a .lyt from the DEF's folder, and a path that
# does not resolve costs the GDS every via of the tech LEF with only a warning.
# A copy is made here with the paths counted from the DEF's folder.
# GDS_LEF_REFERENCE points them elsewhere, to see the check below fail.
set lef_reference [expr {[info exists ::env(GDS_LEF_REFERENCE)] ? $::env(GDS_LEF_REFERENCE) : [file dirname $def_file]}]
set lyt $work/asap7.lyt
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
    --reference-dir $lef_reference

# ------------------------------------------------------------------------------
# Stream and merge
# ------------------------------------------------------------------------------
# The kit's merge script writes BGNLIB and BGNSTR with the time of the run.
# It is run here with a layout class whose write leaves the dates at zero, so
# that one DEF always streams to the same bytes. GDS_DATES=1 keeps the dates,
# to see the date check below fail.
set write_dates [expr {[info exists ::env(GDS_DATES)] && $::env(GDS_DATES) eq "1"}]
set stream {
import os, sys
import pya

sys.path.insert(0, util_dir)
import def2stream

class Layout(pya.Layout):
    def write(self, path, *args):
        if args:
            raise RuntimeError("def2stream now passes save options of its own")
        options = pya.SaveLayoutOptions()
        options.gds2_write_timestamps = write_dates == "1"
        super().write(path, options)

class Stream:
    def __getattr__(self, name):
        return Layout if name == "Layout" else getattr(pya, name)

sys.exit(def2stream.merge_gds(Stream(), tech_file, layer_map, in_def, design_name, in_files,
                              seal_file, out_file, os.environ.get("GDS_ALLOW_EMPTY", "")))
}
set stream_file $work/stream.py
set out [open $stream_file w]
puts $out $stream
close $out

set cell_gds [lmap flavour $flavours {string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) $allow_empty
set failed [catch {
    exec $klayout -zz -rd design_name=$design -rd in_def=$def_file -rd in_files=[join $cell_gds] \
        -rd seal_file= -rd layer_map= -rd out_file=$gds_file -rd tech_file=$lyt \
        -rd util_dir=$::env(FLOW_HOME)/util -rd write_dates=$write_dates -r $stream_file 2>@1
} log]
set out [open $work/klayout.log w]
puts $out $log
close $out
puts $log
if {$failed} {
    error "KLayout merge failed (gds/klayout.log)"
}
if {![file isfile $gds_file]} {
    error "KLayout wrote no $gds_file"
}

# These warnings mean a LEF was not read, although the merge exits cleanly.
set lost [regexp -all -inline -line {^Warning: (?:Macro not found in LEF|Cannot determine routing layers).*$} $log]
if {[llength $lost]} {
    error "KLayout did not read every LEF ([llength $lost] warnings, first: [lindex $lost 0])"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every via of the tech LEF that the DEF uses must reach the GDS as a cell of
# its own, and every via layer must hold shapes. Cells left empty must be
# the register files alone. No BGNLIB or BGNSTR record may carry a date.
set check {
import re, sys
import klayout.db as db

gds, top, def_file, tech_lef = sys.argv[1:5]
layers = sys.argv[5:]

# Records by length and type, up to ENDLIB
data = open(gds, "rb").read()
position = 0
dated = 0
end = False
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = data[position + 2]
    if length < 4:
        break
    if kind in (0x01, 0x05) and any(data[position + 4:position + length]):
        dated += 1
    position += length
    if kind == 0x04:
        end = True
        break
if end:
    print(f"dated_records {dated}")
else:
    print(f"no ENDLIB, records read to byte {position}")

layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"no top cell {top} in {gds}")

for name, number in zip(layers[::2], layers[1::2]):
    index = layout.find_layer(int(number), 0)
    count = 0 if index is None else db.Region(cell.begin_shapes_rec(index)).count()
    print(f"via_shapes_{name:<6} {count}")

tech_vias = re.findall(r"^VIA\s+(\S+)", open(tech_lef).read(), re.M)
text = open(def_file).read()
nets = text[text.find("\nNETS "):]
names = {c.name for c in layout.each_cell()}
for via in tech_vias:
    used = len(re.findall(r"\s" + re.escape(via) + r"(?=[\s;])", nets))
    cells = sorted(n for n in names if n in (via, "VIA_" + via))
    print(f"tech_via_{via:<10} {used} uses, cells {' '.join(cells) or '-'}")
    if used and not cells:
        print(f"MISSING {via}")

for c in layout.each_cell():
    if c.is_empty() and c.cell_index() != cell.cell_index():
        print(f"empty_cell {c.name}")
}
set report [exec $python -c $check $gds_file $design $def_file $tech_lef {*}$via_layers]
puts $report

set problems {}
foreach {name number} $via_layers {
    if {![regexp -line "^via_shapes_$name\\s+(\\d+)" $report -> count]} {
        lappend problems "no count for $name"
    } elseif {$count == 0} {
        lappend problems "no shapes on $name"
    }
}
foreach {match via} [regexp -all -inline -line {^MISSING (\S+)} $report] {
    lappend problems "via $via used in the DEF but missing from the GDS"
}
foreach {match cell} [regexp -all -inline -line {^empty_cell (\S+)} $report] {
    if {![regexp "^($allow_empty)\$" $cell]} { lappend problems "cell $cell empty" }
}
if {![regexp {tech_via_} $report]} {
    lappend problems "no tech LEF vias read"
}
if {![regexp -line {^dated_records (\d+)$} $report -> dated]} {
    lappend problems "GDS records not read to ENDLIB"
} elseif {$dated > 0} {
    lappend problems "$dated BGNLIB or BGNSTR records carry dates"
}

set out [open $reports/gds.txt w]
puts $out [format "%-28s %s" gds_bytes [file size $gds_file]]
puts $out $report
close $out
if {[llength $problems]} {
    error "GDS check: [join $problems {; }]"
}
