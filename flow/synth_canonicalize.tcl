# CARRIED COMPARE
# Each of the sorter's carried flags is the sign of a 32-bit difference. Mapped flat, ABC recovered area on it as on
# every cone shallower than the deepest one, and it became a ripple of 27 cells: run S's worst path at SS, -45.4 ps
# at sign-off with every cell SLVT. The eight subtractions move to a module of their own here, which synthesis keeps
# through mapping as it keeps the merge nodes.
set carried_cells {bitonic_sorter*/w:gen_carried*.carried %ci*:-$dff t:$sub t:$lt %u %i}
select -assert-count 16 {*}$carried_cells
submod -name carried_compare {*}$carried_cells
