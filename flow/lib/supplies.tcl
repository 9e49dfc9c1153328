# Supply pins of the cells that placement and repair added; the grid's connection rules are
# kept in the database.
global_connect
