# simulations outside the sign-off command
