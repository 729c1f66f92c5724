# Clock latency and skew per domain

# Measure at every register and macro clock pin
# The limits are 0.6 ns of skew and 2.7 ns of insertion delay in each domain.
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies]
set clock_limits_met 1
dict for {clock pins} $latencies {
    set corners {}
    dict for {pin times} $pins {
        dict for {corner seconds} $times {
            dict lappend corners $corner [expr {$seconds * 1e9}]
        }
    }
    dict for {corner values} $corners {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set skew [expr {$high - $low}]
        set verdict [expr {$skew <= 0.6 && $high <= 2.7 ? "met" : "MISSED"}]
        if {$verdict ne "met"} {
            set clock_limits_met 0
        }
        puts [format "Clock %-8s %-4s %5d sinks, latency %.3f to %.3f ns, skew %.3f ns, %s" \
            $clock $corner [llength $values] $low $high $skew $verdict]
    }
}
