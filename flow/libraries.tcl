# LIBERTY OF ONE CORNER
# The caller sets platform_dir and corner. The threshold flavours are the ones that synthesis was given, RVT first,
# and then SLVT, which only setup repair may take. The register files have a typical view only, which the SDC
# derates at every corner.
set config_text [read [open flow/config.mk]]
regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} $config_text -> vt_list
lappend vt_list SLVT
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_list {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
