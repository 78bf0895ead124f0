# A placed buffer whose name no tool of the flow gives
set stray [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] stray_buffer]
$stray setLocation 10000 10000
$stray setPlacementStatus PLACED
