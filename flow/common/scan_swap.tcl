# Scan flops: each DFFHQNxN becomes the SDFHxN of the same drive and Vt

# SDFH has only QN, like DFFHQN, so D and QN keep their nets and the chain inverts
# at every stage. odb refuses swapMaster between masters with different pin counts,
# so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}

# Any other register would stay off the chains.
foreach register [all_registers -cells] {
  set master [get_property $register ref_name]
  if {![string match SDFH* $master] && $master ne "fakeregfile_128x64"} {
    utl::error FLW 901 "scan: [get_full_name $register] is a $master, which has no scan twin here"
  }
}
utl::info FLW 902 "scan: $swapped flops swapped to SDFH"
