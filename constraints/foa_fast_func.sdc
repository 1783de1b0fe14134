# Muroran-FOA functional mode, 122.88 MHz grade

set grade_main_period 8.138
source [file join [file dirname [info script]] foa_func.sdc]
