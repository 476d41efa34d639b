# deliberate test bug: signal routing of the slice allowed up to M7
read_db $env(SOURCE)
set_routing_layers -signal M2-M7
write_db $env(TARGET)
