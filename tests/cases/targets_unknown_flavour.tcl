set case_input slice_final
set case_expects {"unknown flavour"}

# A standard cell whose name gives no Vt flavour
proc damage {block} {
  set library [odb::dbLib_create [$block getDataBase] unflavoured [[$block getDataBase] getTech]]
  set master [odb::dbMaster_create $library BUFx2_UNKNOWN]
  $master setType CORE
  $master setWidth 540
  $master setHeight 270
  $master setFrozen
  odb::dbInst_create $block $master unflavoured_buffer
}
