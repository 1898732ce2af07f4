# Macros by their instance paths in the netlist
set macro_roles {
  kernel_a fakeram_256x128    *store_a
  kernel_b fakeram_256x128    *store_b
  coef_a   fakeregfile_128x64 *copy_a
  coef_b   fakeregfile_128x64 *copy_b
  result_a fakeram7_128x64    *low_half
  result_b fakeram7_128x64    *high_half
}

proc macro_of {role} {
  foreach {name master_name pattern} $::macro_roles {
    if {$name ne $role} continue
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 3 "[llength $found] $master_name macros match $pattern"
    }
    return [lindex $found 0]
  }
  utl::error FLW 4 "no macro role $role"
}
