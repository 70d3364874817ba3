source flow/lib/common.tcl

read_db $build/4_4_detail_place.odb
write_def $build/4_4_detail_place.def
exec $::env(PYTHON_EXE) flow/lib/image.py $build/4_4_detail_place.def $::env(IMAGE) $tech_lef {*}$cell_lefs
