# Routing hook of the layout tool

# Check the wiring for opens and dead ends by metal alone
check_wiring

